// Request crossbar

module pcx_crossbar (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,
  input  logic [7:0]           head_valid,
  input  logic [7:0][15:0]     head_channel,
  input  logic [7:0][45:0]     head_entry,
  output logic [7:0]           pop,
  output logic [15:0]          deliver_valid,
  output logic [15:0][45:0]    deliver_entry,
  input  logic [15:0]          credit_return
);

  logic [15:0][7:0] request;
  logic [15:0][7:0] grant;
  logic [15:0][7:0] priority_mask;
  logic [15:0][5:0] credit_count;
  logic [15:0]      credit_back;
  logic [15:0]      granted;
  logic [15:0]      arb_valid;

  // Collect requests per channel
  always_comb begin
    for (int c = 0; c < 16; c++) begin
      for (int i = 0; i < 8; i++) begin
        request[c][i] = head_valid[i] & head_channel[i][c];
      end
    end
  end

  // Round-robin arbiters
  always_comb begin
    for (int c = 0; c < 16; c++) begin
      logic [7:0] masked;
      logic [7:0] chosen;
      logic       found_masked;
      logic       found_any;

      // Ports above the pointer first, then wrap to the lowest
      masked = request[c] & priority_mask[c];
      chosen = '0;
      found_masked = 1'b0;
      found_any = 1'b0;
      for (int i = 0; i < 8; i++) begin
        if (masked[i] && !found_masked) begin
          chosen = 8'b1 << i;
          found_masked = 1'b1;
        end
      end
      for (int i = 0; i < 8; i++) begin
        if (request[c][i] && !found_masked && !found_any) begin
          chosen = 8'b1 << i;
          found_any = 1'b1;
        end
      end

      // Hold the grant without a credit
      if (credit_count[c] == 6'd0) begin
        grant[c] = '0;
      end else begin
        grant[c] = chosen;
      end
      granted[c] = |grant[c];
    end
  end

  // Pop the granted heads
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      pop[i] = 1'b0;
      for (int c = 0; c < 16; c++) begin
        pop[i] = pop[i] | grant[c][i];
      end
    end
  end

  // Move the pointers past the granted port
  always_ff @(posedge clk) begin
    for (int c = 0; c < 16; c++) begin
      if (rst) begin
        priority_mask[c] <= '0;
      end else if (granted[c]) begin
        for (int i = 0; i < 8; i++) begin
          priority_mask[c][i] <= |(grant[c] & ((8'd1 << i) - 8'd1));
        end
      end
    end
  end

  // Register returned credits
  always_ff @(posedge clk) begin
    if (rst) begin
      credit_back <= '0;
    end else begin
      credit_back <= credit_return;
    end
  end

  // Count credits
  always_ff @(posedge clk) begin
    for (int c = 0; c < 16; c++) begin
      if (rst) begin
        credit_count[c] <= 6'd32;
      end else begin
        credit_count[c] <= credit_count[c] - {5'd0, granted[c]} + {5'd0, credit_back[c]};
      end
    end
  end

  // Arbitration and delivery registers
  always_ff @(posedge clk) begin
    if (rst) begin
      arb_valid <= '0;
      deliver_valid <= '0;
    end else begin
      arb_valid <= granted;
      deliver_valid <= arb_valid;
    end
  end

  for (genvar c = 0; c < 16; c++) begin : g_lane
    logic [45:0] grant_entry;
    logic [45:0] arb_entry;
    logic [45:0] lane_entry;
    logic        arb_clk;
    logic        deliver_clk;

    // Select the granted payload
    always_comb begin
      grant_entry = '0;
      for (int i = 0; i < 8; i++) begin
        grant_entry = grant_entry | ({46{grant[c][i]}} & head_entry[i]);
      end
    end

    // Gate the payload stages
    // The arbitration stage opens on any request rather than on the grant,
    // to keep the late grant off the gate enable.
    pcx_clock_gate u_arb_gate (
      .clk         (clk),
      .enable      (|request[c]),
      .test_enable (scan_en),
      .gated_clk   (arb_clk)
    );

    pcx_clock_gate u_deliver_gate (
      .clk         (clk),
      .enable      (arb_valid[c]),
      .test_enable (scan_en),
      .gated_clk   (deliver_clk)
    );

    always_ff @(posedge arb_clk) begin
      arb_entry <= grant_entry;
    end

    always_ff @(posedge deliver_clk) begin
      lane_entry <= arb_entry;
    end

    assign deliver_entry[c] = lane_entry;
  end

endmodule
