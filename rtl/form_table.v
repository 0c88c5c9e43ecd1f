// ============================================================================
// form_table.v : fixed table of instruction forms
// ============================================================================
module form_table (
  input  wire [5:0] form,
  input  wire [2:0] nf,
  output wire       vset,
  output wire       vec,
  output wire       wide,
  output wire       long_form,
  output wire       grouped,
  output wire       fault_first,
  output wire [1:0] long_group,
  output wire [3:0] long_length
);

  // kinds (forms 0, 15, 16 and 21 to 63 are ONE)
  assign vset        = form == 6'd1 || form == 6'd2 || form == 6'd3;
  assign vec         = form >= 6'd4 && form <= 6'd12;
  assign wide        = form == 6'd13 || form == 6'd14;
  assign long_form   = form >= 6'd17 && form <= 6'd20;

  assign grouped     = form == 6'd9 || form == 6'd12 || form == 6'd13;
  assign fault_first = form == 6'd8;

  // template base 8 * long_group (forms 17 to 20)
  assign long_group  = form[1:0] - 2'd1;
  assign long_length = (form == 6'd19) ? 4'd2 :
                       (form == 6'd20) ? 4'd4 :
                                         {1'b0, nf} + 4'd1;

endmodule
