// ==========================================================================
// clock_toggle_box.sv   Empty clock_toggle for elaboration, replaced later
// ==========================================================================

module clock_toggle (output logic clk);
endmodule
