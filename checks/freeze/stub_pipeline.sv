// ==========================================================================
// stub_pipeline.sv   Pipeline with free outputs for issue miters
// ==========================================================================

module top_pipeline (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic         sweep_active,
  input  logic [7:0]   sweep_row,
  input  logic         bloom_row_valid,
  input  logic [1:0]   bloom_row_partition,
  input  logic [7:0]   bloom_row_index,
  input  logic [63:0]  bloom_row_word,
  input  logic         issue,
  input  logic [316:0] issue_operation,
  input  logic         issue_fill,
  input  logic         issue_follower,
  input  logic [1:0]   issue_entry,
  input  logic         issue_fill_found,
  input  logic [31:0]  issue_fill_locator,
  input  logic [7:0]   issue_fill_count,
  input  logic         issue_fill_count_big,
  input  logic [1:0]   list_entry,
  input  logic [31:0]  range_locator,
  output logic         spacing_busy,
  output logic         read_fresh,
  output logic         read_lookup,
  output logic         result_valid,
  output logic         result_commit,
  output logic         result_miss,
  output logic         result_held,
  output logic         result_new,
  output logic         result_fill,
  output logic         result_follower,
  output logic [1:0]   result_entry,
  output logic [316:0] result_operation,
  output logic         locator_take,
  output logic         verdict_push,
  output logic [319:0] verdict_data,
  output logic         verdict_cancel,
  output logic         request_push,
  output logic [295:0] request_data,
  output logic         request_cancel
);

  // Outputs are left undriven and become free variables in the model
endmodule
