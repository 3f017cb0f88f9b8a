// ============================================================================
// vrf_expander_pool.sv
// Expansion units and their allocation to banks
// ============================================================================

module vrf_expander_pool #(
  parameter int EXPANDERS = 4
) (
  input  logic          clk,
  input  logic          reset,
  input  logic          test_mode,
  input  logic [3:0]    request,
  output logic [3:0]    refused,
  input  logic [255:0]  side_capture,
  input  logic [3:0]    capture_uniform,
  output logic [1023:0] expanded
);

  logic [31:0]          bank_base     [0:3];
  logic [31:0]          bank_stride   [0:3];
  logic [31:0]          unit_base     [0:EXPANDERS-1];
  logic [31:0]          unit_stride   [0:EXPANDERS-1];
  logic [255:0]         unit_lanes    [0:EXPANDERS-1];
  logic [EXPANDERS-1:0] load_products;
  logic [EXPANDERS-1:0] load_lanes;

  // A uniform register expands with stride 0, so that every lane equals
  // base whatever its side row holds.
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      bank_base[bank]   = side_capture[64*bank +: 32];
      bank_stride[bank] = capture_uniform[bank] ? 32'd0 : side_capture[64*bank + 32 +: 32];
    end
  end

  if (EXPANDERS == 4) begin : g_owned

    logic [3:0] active_e2;
    logic [3:0] active_e3;
    logic [3:0] active_e4;

    // Bank b owns unit b
    always_ff @(posedge clk) begin
      if (reset) begin
        active_e2 <= 4'd0;
        active_e3 <= 4'd0;
        active_e4 <= 4'd0;
      end else begin
        active_e2 <= request;
        active_e3 <= active_e2;
        active_e4 <= active_e3;
      end
    end

    assign refused       = 4'd0;
    assign load_products = active_e3;
    assign load_lanes    = active_e4;

    always_comb begin
      for (int unit = 0; unit < 4; unit++) begin
        unit_base[unit]           = bank_base[unit];
        unit_stride[unit]         = bank_stride[unit];
        expanded[256*unit +: 256] = unit_lanes[unit];
      end
    end

  end else begin : g_shared

    logic [4*EXPANDERS-1:0] allocation_next;
    logic [3:0]             refused_next;
    logic [4*EXPANDERS-1:0] allocation_e2;
    logic [4*EXPANDERS-1:0] allocation_e3;
    logic [4*EXPANDERS-1:0] allocation_e4;
    logic [4*EXPANDERS-1:0] allocation_e5;
    logic [2:0]             count;

    // Units go to requesting banks in bank order. Bit 4u+b of an
    // allocation gives unit u to bank b.
    always_comb begin
      count = 3'd0;
      for (int bank = 0; bank < 4; bank++) begin
        for (int unit = 0; unit < EXPANDERS; unit++) begin
          allocation_next[4*unit + bank] = request[bank] & (count == 3'(unit));
        end
        refused_next[bank] = request[bank] & (count >= 3'(EXPANDERS));
        count              = count + {2'd0, request[bank]};
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        allocation_e2 <= '0;
        allocation_e3 <= '0;
        allocation_e4 <= '0;
        allocation_e5 <= '0;
        refused       <= 4'd0;
      end else begin
        allocation_e2 <= allocation_next;
        allocation_e3 <= allocation_e2;
        allocation_e4 <= allocation_e3;
        allocation_e5 <= allocation_e4;
        refused       <= refused_next;
      end
    end

    // Unit inputs from the allocated bank
    always_comb begin
      for (int unit = 0; unit < EXPANDERS; unit++) begin
        unit_base[unit]     = 32'd0;
        unit_stride[unit]   = 32'd0;
        load_products[unit] = |allocation_e3[4*unit +: 4];
        load_lanes[unit]    = |allocation_e4[4*unit +: 4];
        for (int bank = 0; bank < 4; bank++) begin
          unit_base[unit]   = unit_base[unit] | ({32{allocation_e3[4*unit + bank]}} & bank_base[bank]);
          unit_stride[unit] = unit_stride[unit] | ({32{allocation_e3[4*unit + bank]}} & bank_stride[bank]);
        end
      end
    end

    // Bank lanes from the allocated unit
    always_comb begin
      expanded = '0;
      for (int bank = 0; bank < 4; bank++) begin
        for (int unit = 0; unit < EXPANDERS; unit++) begin
          expanded[256*bank +: 256] = expanded[256*bank +: 256] | ({256{allocation_e5[4*unit + bank]}} & unit_lanes[unit]);
        end
      end
    end

  end

  // Expansion units
  for (genvar unit = 0; unit < EXPANDERS; unit++) begin : g_unit
    vrf_expander u_expander (
      .clk           (clk),
      .test_mode     (test_mode),
      .load_products (load_products[unit]),
      .load_lanes    (load_lanes[unit]),
      .base          (unit_base[unit]),
      .stride        (unit_stride[unit]),
      .lanes         (unit_lanes[unit])
    );
  end

endmodule
