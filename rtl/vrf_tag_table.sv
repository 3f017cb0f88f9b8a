// ============================================================================
// vrf_tag_table.sv
// Tag flops of one bank, 64 rows
// ============================================================================

module vrf_tag_table (
  input  logic         clk,
  input  logic         reset,
  input  logic         full_write,
  input  logic [5:0]   full_row,
  input  logic         compressed_write,
  input  logic [5:0]   compressed_row,
  input  logic [1:0]   compressed_tag,
  output logic [127:0] tags
);

  import vrf_pkg::*;

  logic [63:0] full_select;
  logic [63:0] compressed_select;

  // The enables join the decoded rows last, since a full commit's enable
  // comes late from the tag lookup of the same cycle.
  assign full_select       = (64'd1 << full_row) & {64{full_write}};
  assign compressed_select = (64'd1 << compressed_row) & {64{compressed_write}};

  // Rows written by a granted commit
  always_ff @(posedge clk) begin
    for (int row = 0; row < 64; row++) begin
      if (reset) begin
        tags[2*row +: 2] <= TAG_UNIFORM;
      end else if (compressed_select[row]) begin
        tags[2*row +: 2] <= compressed_tag;
      end else if (full_select[row]) begin
        tags[2*row +: 2] <= TAG_FULL;
      end
    end
  end

endmodule
