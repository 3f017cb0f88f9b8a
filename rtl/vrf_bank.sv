// ============================================================================
// vrf_bank.sv
// One register bank with its macros and read pipeline
// ============================================================================

module vrf_bank #(
  parameter int BANK = 0
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_mode,
  input  logic [3:0]   read_hit,
  input  logic [3:0]   read_candidate,
  input  logic [5:0]   winner_row,
  input  logic [1:0]   old_valid,
  input  logic [1:0]   old_main,
  input  logic [15:0]  old_addr,
  input  logic [1:0]   old_urgent,
  input  logic [1:0]   com_valid,
  input  logic [1:0]   com_full,
  input  logic [15:0]  com_addr,
  input  logic [1:0]   com_urgent,
  input  logic [3:0]   com_tag,
  input  logic [511:0] com_data,
  input  logic [15:0]  order,
  output logic [1:0]   old_grant,
  output logic [1:0]   com_grant,
  output logic [127:0] tags,
  output logic [255:0] main_capture,
  output logic [63:0]  side_capture,
  output logic         capture_uniform,
  output logic         expand_request,
  input  logic         expand_refused,
  output logic [255:0] full_result,
  output logic [3:0]   served,
  output logic [3:0]   conflict,
  output logic         uniform,
  output logic         compressed
);

  logic         main_enable;
  logic         main_write;
  logic [5:0]   main_row;
  logic [5:0]   write_row;
  logic         main_data_load;
  logic         main_data_port;
  logic         side_read_enable;
  logic [5:0]   side_read_row;
  logic         side_write_enable;
  logic [5:0]   side_write_row;
  logic [1:0]   side_write_tag;
  logic         side_write_port;
  logic [3:0]   served_e1;
  logic [3:0]   conflict_e1;
  logic         uniform_e1;
  logic         compressed_e1;
  logic [3:0]   served_now;
  logic [3:0]   conflict_now;
  logic         uniform_now;
  logic         compressed_now;

  logic         main_enable_q;
  logic         main_write_q;
  logic [5:0]   main_addr_q;
  logic [255:0] main_wdata_q;
  logic         side_read_enable_q;
  logic [5:0]   side_read_addr_q;
  logic         side_write_enable_q;
  logic [5:0]   side_write_addr_q;
  logic [63:0]  side_wdata_q;
  logic [255:0] main_rdata;
  logic [63:0]  side_rdata;

  logic         main_read_e2;
  logic         side_read_e2;
  logic         bypass_e2;
  logic         bypass_load;
  logic [63:0]  bypass_data;

  logic [3:0]   served_e2;
  logic [3:0]   conflict_e2;
  logic         uniform_e2;
  logic         compressed_e2;
  logic [3:0]   served_e3;
  logic [3:0]   conflict_e3;
  logic         uniform_e3;
  logic         compressed_e3;
  logic [3:0]   served_e4;
  logic [3:0]   conflict_e4;
  logic         uniform_e4;
  logic         compressed_e4;
  logic [255:0] full_e4;

  logic         main_data_clk;
  logic         side_data_clk;
  logic         bypass_clk;
  logic         main_capture_clk;
  logic         side_capture_clk;
  logic         full_e4_clk;
  logic         full_e5_clk;

  // ==========================================================================
  // E1: arbitration and macro pins
  // ==========================================================================

  vrf_bank_arbiter #(
    .BANK (BANK)
  ) u_arbiter (
    .read_hit           (read_hit),
    .read_candidate     (read_candidate),
    .winner_row         (winner_row),
    .tags               (tags),
    .old_valid          (old_valid),
    .old_main           (old_main),
    .old_addr           (old_addr),
    .old_urgent         (old_urgent),
    .com_valid          (com_valid),
    .com_full           (com_full),
    .com_addr           (com_addr),
    .com_urgent         (com_urgent),
    .com_tag            (com_tag),
    .order              (order),
    .main_enable        (main_enable),
    .main_write         (main_write),
    .main_row           (main_row),
    .write_row          (write_row),
    .main_data_load     (main_data_load),
    .main_data_port     (main_data_port),
    .side_read_enable   (side_read_enable),
    .side_read_row      (side_read_row),
    .side_write_enable  (side_write_enable),
    .side_write_row     (side_write_row),
    .side_write_tag     (side_write_tag),
    .side_write_port    (side_write_port),
    .old_grant          (old_grant),
    .com_grant          (com_grant),
    .served             (served_now),
    .conflict           (conflict_now),
    .uniform            (uniform_now),
    .compressed         (compressed_now)
  );

  // Tags, written at the commit edge. A full commit's row skips the main
  // address select, so that its decoder runs beside the tag lookup.
  vrf_tag_table u_tag_table (
    .clk              (clk),
    .reset            (reset),
    .full_write       (main_write),
    .full_row         (write_row),
    .compressed_write (side_write_enable),
    .compressed_row   (side_write_row),
    .compressed_tag   (side_write_tag),
    .tags             (tags)
  );

  // Macro enables
  always_ff @(posedge clk) begin
    if (reset) begin
      main_enable_q       <= 1'b0;
      main_write_q        <= 1'b0;
      side_read_enable_q  <= 1'b0;
      side_write_enable_q <= 1'b0;
    end else begin
      main_enable_q       <= main_enable;
      main_write_q        <= main_write;
      side_read_enable_q  <= side_read_enable;
      side_write_enable_q <= side_write_enable;
    end
  end

  // Macro addresses
  always_ff @(posedge clk) begin
    main_addr_q       <= main_row;
    side_read_addr_q  <= side_read_row;
    side_write_addr_q <= side_write_row;
  end

  // Write data, loaded while a commit of its kind is pending
  vrf_clock_gate u_main_data_gate (
    .clk       (clk),
    .enable    (main_data_load),
    .test_mode (test_mode),
    .gated_clk (main_data_clk)
  );

  always_ff @(posedge main_data_clk) begin
    main_wdata_q <= main_data_port ? com_data[511:256] : com_data[255:0];
  end

  vrf_clock_gate u_side_data_gate (
    .clk       (clk),
    .enable    (side_write_enable),
    .test_mode (test_mode),
    .gated_clk (side_data_clk)
  );

  always_ff @(posedge side_data_clk) begin
    side_wdata_q <= side_write_port ? com_data[319:256] : com_data[63:0];
  end

  // Read flags
  always_ff @(posedge clk) begin
    if (reset) begin
      served_e1   <= 4'd0;
      conflict_e1 <= 4'd0;
    end else begin
      served_e1   <= served_now;
      conflict_e1 <= conflict_now;
    end
  end

  always_ff @(posedge clk) begin
    uniform_e1    <= uniform_now;
    compressed_e1 <= compressed_now;
  end

  // ==========================================================================
  // E2: macros
  // ==========================================================================

  vrf_main_ram u_main_ram (
    .clk    (clk),
    .enable (main_enable_q),
    .write  (main_write_q),
    .addr   (main_addr_q),
    .wdata  (main_wdata_q),
    .rdata  (main_rdata)
  );

  vrf_side_ram u_side_ram (
    .clk          (clk),
    .read_enable  (side_read_enable_q),
    .read_addr    (side_read_addr_q),
    .rdata        (side_rdata),
    .write_enable (side_write_enable_q),
    .write_addr   (side_write_addr_q),
    .wdata        (side_wdata_q)
  );

  // The side macro returns undefined data for a row read and written at one
  // edge, so the write data is kept here and replaces the read data.
  assign bypass_load = side_read_enable_q & side_write_enable_q & (side_read_addr_q == side_write_addr_q);

  vrf_clock_gate u_bypass_gate (
    .clk       (clk),
    .enable    (bypass_load),
    .test_mode (test_mode),
    .gated_clk (bypass_clk)
  );

  always_ff @(posedge bypass_clk) begin
    bypass_data <= side_wdata_q;
  end

  always_ff @(posedge clk) begin
    bypass_e2 <= bypass_load;
  end

  // Capture enables
  always_ff @(posedge clk) begin
    if (reset) begin
      main_read_e2 <= 1'b0;
      side_read_e2 <= 1'b0;
    end else begin
      main_read_e2 <= main_enable_q & ~main_write_q;
      side_read_e2 <= side_read_enable_q;
    end
  end

  // Expansion unit request, allocated in this cycle
  assign expand_request = compressed_e1 & |served_e1;

  always_ff @(posedge clk) begin
    if (reset) begin
      served_e2   <= 4'd0;
      conflict_e2 <= 4'd0;
    end else begin
      served_e2   <= served_e1;
      conflict_e2 <= conflict_e1;
    end
  end

  always_ff @(posedge clk) begin
    uniform_e2    <= uniform_e1;
    compressed_e2 <= compressed_e1;
  end

  // ==========================================================================
  // E3: capture
  // ==========================================================================

  vrf_clock_gate u_main_capture_gate (
    .clk       (clk),
    .enable    (main_read_e2),
    .test_mode (test_mode),
    .gated_clk (main_capture_clk)
  );

  always_ff @(posedge main_capture_clk) begin
    main_capture <= main_rdata;
  end

  vrf_clock_gate u_side_capture_gate (
    .clk       (clk),
    .enable    (side_read_e2),
    .test_mode (test_mode),
    .gated_clk (side_capture_clk)
  );

  always_ff @(posedge side_capture_clk) begin
    side_capture <= bypass_e2 ? bypass_data : side_rdata;
  end

  // Candidates of a bank left without a unit
  always_ff @(posedge clk) begin
    if (reset) begin
      served_e3   <= 4'd0;
      conflict_e3 <= 4'd0;
    end else begin
      served_e3   <= served_e2 & ~{4{expand_refused}};
      conflict_e3 <= conflict_e2 | (served_e2 & {4{expand_refused}});
    end
  end

  always_ff @(posedge clk) begin
    uniform_e3    <= uniform_e2;
    compressed_e3 <= compressed_e2;
  end

  assign capture_uniform = uniform_e3;

  // ==========================================================================
  // E4 and E5: full data beside the expansion unit
  // ==========================================================================

  vrf_clock_gate u_full_e4_gate (
    .clk       (clk),
    .enable    (|served_e3 & ~compressed_e3),
    .test_mode (test_mode),
    .gated_clk (full_e4_clk)
  );

  always_ff @(posedge full_e4_clk) begin
    full_e4 <= main_capture;
  end

  vrf_clock_gate u_full_e5_gate (
    .clk       (clk),
    .enable    (|served_e4 & ~compressed_e4),
    .test_mode (test_mode),
    .gated_clk (full_e5_clk)
  );

  always_ff @(posedge full_e5_clk) begin
    full_result <= full_e4;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      served_e4   <= 4'd0;
      conflict_e4 <= 4'd0;
      served      <= 4'd0;
      conflict    <= 4'd0;
    end else begin
      served_e4   <= served_e3;
      conflict_e4 <= conflict_e3;
      served      <= served_e4;
      conflict    <= conflict_e4;
    end
  end

  always_ff @(posedge clk) begin
    uniform_e4    <= uniform_e3;
    compressed_e4 <= compressed_e3;
    uniform       <= uniform_e4;
    compressed    <= compressed_e4;
  end

endmodule
