// Adour-PCX top level

module adour_pcx #(
  parameter int WINDOW = 8
) (
  input  logic        host0_valid,
  input  logic [63:0] host0_data,
  output logic        host0_ready,
  input  logic        host1_valid,
  input  logic [63:0] host1_data,
  output logic        host1_ready,
  input  logic        host2_valid,
  input  logic [63:0] host2_data,
  output logic        host2_ready,
  input  logic        host3_valid,
  input  logic [63:0] host3_data,
  output logic        host3_ready,
  input  logic        host4_valid,
  input  logic [63:0] host4_data,
  output logic        host4_ready,
  input  logic        host5_valid,
  input  logic [63:0] host5_data,
  output logic        host5_ready,
  input  logic        host6_valid,
  input  logic [63:0] host6_data,
  output logic        host6_ready,
  input  logic        host7_valid,
  input  logic [63:0] host7_data,
  output logic        host7_ready,
  output logic [47:0] phy0_cmd,
  input  logic        phy0_ready,
  output logic [47:0] phy1_cmd,
  input  logic        phy1_ready,
  output logic [47:0] phy2_cmd,
  input  logic        phy2_ready,
  output logic [47:0] phy3_cmd,
  input  logic        phy3_ready,
  output logic [47:0] phy4_cmd,
  input  logic        phy4_ready,
  output logic [47:0] phy5_cmd,
  input  logic        phy5_ready,
  output logic [47:0] phy6_cmd,
  input  logic        phy6_ready,
  output logic [47:0] phy7_cmd,
  input  logic        phy7_ready,
  output logic [47:0] phy8_cmd,
  input  logic        phy8_ready,
  output logic [47:0] phy9_cmd,
  input  logic        phy9_ready,
  output logic [47:0] phy10_cmd,
  input  logic        phy10_ready,
  output logic [47:0] phy11_cmd,
  input  logic        phy11_ready,
  output logic [47:0] phy12_cmd,
  input  logic        phy12_ready,
  output logic [47:0] phy13_cmd,
  input  logic        phy13_ready,
  output logic [47:0] phy14_cmd,
  input  logic        phy14_ready,
  output logic [47:0] phy15_cmd,
  input  logic        phy15_ready,
  input  logic        ring_in,
  input  logic        ring_shift,
  input  logic        ring_update,
  output logic        ring_out,
  input  logic        clk_a,
  input  logic        clk_b,
  input  logic        clk_ring,
  input  logic        clk_scan,
  output logic        clk_core_out,
  input  logic        core_rst_n,
  input  logic        ring_rst_n,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [16:0] scan_in,
  output logic [16:0] scan_out
);

  logic clk_core;
  logic rst;
  logic clock_select;

  logic [3:0][33:0] channel_mask;
  logic [3:0][33:0] bank_mask;
  logic [7:0]       read_busy;
  logic [7:0]       write_busy;
  logic [7:0]       refresh_busy;
  logic [11:0]      refresh_interval;

  logic [7:0]       host_valid;
  logic [7:0][63:0] host_data;
  logic [7:0]       host_ready;

  logic [7:0]        head_valid;
  logic [7:0][15:0]  head_channel;
  logic [7:0][45:0]  head_entry;
  logic [7:0]        pop;
  logic [15:0]       deliver_valid;
  logic [15:0][45:0] deliver_entry;
  logic [15:0]       credit_return;

  logic [15:0][47:0] phy_cmd;
  logic [15:0]       phy_ready;

  // Host ports

  assign host_valid[0] = host0_valid;
  assign host_data[0] = host0_data;
  assign host0_ready = host_ready[0];
  assign host_valid[1] = host1_valid;
  assign host_data[1] = host1_data;
  assign host1_ready = host_ready[1];
  assign host_valid[2] = host2_valid;
  assign host_data[2] = host2_data;
  assign host2_ready = host_ready[2];
  assign host_valid[3] = host3_valid;
  assign host_data[3] = host3_data;
  assign host3_ready = host_ready[3];
  assign host_valid[4] = host4_valid;
  assign host_data[4] = host4_data;
  assign host4_ready = host_ready[4];
  assign host_valid[5] = host5_valid;
  assign host_data[5] = host5_data;
  assign host5_ready = host_ready[5];
  assign host_valid[6] = host6_valid;
  assign host_data[6] = host6_data;
  assign host6_ready = host_ready[6];
  assign host_valid[7] = host7_valid;
  assign host_data[7] = host7_data;
  assign host7_ready = host_ready[7];

  // PHY ports
  assign phy0_cmd = phy_cmd[0];
  assign phy_ready[0] = phy0_ready;
  assign phy1_cmd = phy_cmd[1];
  assign phy_ready[1] = phy1_ready;
  assign phy2_cmd = phy_cmd[2];
  assign phy_ready[2] = phy2_ready;
  assign phy3_cmd = phy_cmd[3];
  assign phy_ready[3] = phy3_ready;
  assign phy4_cmd = phy_cmd[4];
  assign phy_ready[4] = phy4_ready;
  assign phy5_cmd = phy_cmd[5];
  assign phy_ready[5] = phy5_ready;
  assign phy6_cmd = phy_cmd[6];
  assign phy_ready[6] = phy6_ready;
  assign phy7_cmd = phy_cmd[7];
  assign phy_ready[7] = phy7_ready;
  assign phy8_cmd = phy_cmd[8];
  assign phy_ready[8] = phy8_ready;
  assign phy9_cmd = phy_cmd[9];
  assign phy_ready[9] = phy9_ready;
  assign phy10_cmd = phy_cmd[10];
  assign phy_ready[10] = phy10_ready;
  assign phy11_cmd = phy_cmd[11];
  assign phy_ready[11] = phy11_ready;
  assign phy12_cmd = phy_cmd[12];
  assign phy_ready[12] = phy12_ready;
  assign phy13_cmd = phy_cmd[13];
  assign phy_ready[13] = phy13_ready;
  assign phy14_cmd = phy_cmd[14];
  assign phy_ready[14] = phy14_ready;
  assign phy15_cmd = phy_cmd[15];
  assign phy_ready[15] = phy15_ready;

  // Scan chains are stitched in the flow
  assign scan_out = '0;

  // Core clock and reset
  pcx_clock_switch u_clock_switch (
    .clk_a        (clk_a),
    .clk_b        (clk_b),
    .clk_scan     (clk_scan),
    .scan_mode    (scan_mode),
    .core_rst_n   (core_rst_n),
    .select       (clock_select),
    .clk_core     (clk_core),
    .clk_core_out (clk_core_out)
  );

  pcx_reset_sync u_core_reset_sync (
    .clk        (clk_core),
    .reset_n_in (core_rst_n),
    .scan_mode  (scan_mode),
    .reset      (rst)
  );

  // Settings
  pcx_config u_config (
    .clk_ring         (clk_ring),
    .ring_rst_n       (ring_rst_n),
    .scan_mode        (scan_mode),
    .scan_en          (scan_en),
    .ring_in          (ring_in),
    .ring_shift       (ring_shift),
    .ring_update      (ring_update),
    .ring_out         (ring_out),
    .clk              (clk_core),
    .rst              (rst),
    .channel_mask     (channel_mask),
    .bank_mask        (bank_mask),
    .read_busy        (read_busy),
    .write_busy       (write_busy),
    .refresh_busy     (refresh_busy),
    .refresh_interval (refresh_interval),
    .clock_select     (clock_select)
  );

  // Ingress
  for (genvar i = 0; i < 8; i++) begin : g_ingress
    pcx_ingress u_ingress (
      .clk            (clk_core),
      .rst            (rst),
      .scan_en        (scan_en),
      .host_valid     (host_valid[i]),
      .host_data      (host_data[i]),
      .host_ready     (host_ready[i]),
      .channel_mask   (channel_mask),
      .bank_mask      (bank_mask),
      .head_valid     (head_valid[i]),
      .head_channel   (head_channel[i]),
      .head_entry     (head_entry[i]),
      .pop            (pop[i])
    );
  end

  // Crossbar
  pcx_crossbar u_crossbar (
    .clk               (clk_core),
    .rst               (rst),
    .scan_en           (scan_en),
    .head_valid        (head_valid),
    .head_channel      (head_channel),
    .head_entry        (head_entry),
    .pop               (pop),
    .deliver_valid     (deliver_valid),
    .deliver_entry     (deliver_entry),
    .credit_return     (credit_return)
  );

  // Channels
  for (genvar c = 0; c < 16; c++) begin : g_channel
    pcx_channel #(
      .WINDOW (WINDOW)
    ) u_channel (
      .clk               (clk_core),
      .rst               (rst),
      .scan_en           (scan_en),
      .deliver_valid     (deliver_valid[c]),
      .deliver_entry     (deliver_entry[c]),
      .read_busy         (read_busy),
      .write_busy        (write_busy),
      .refresh_busy      (refresh_busy),
      .refresh_interval  (refresh_interval),
      .phy_ready         (phy_ready[c]),
      .phy_cmd           (phy_cmd[c]),
      .credit_return     (credit_return[c])
    );
  end

endmodule
