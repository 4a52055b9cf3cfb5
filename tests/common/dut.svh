// Device under test and its port arrays

logic        clk_a;
logic        clk_b;
logic        clk_ring;
logic        clk_scan;
wire         clk_core_out;
logic        core_rst_n;
logic        ring_rst_n;
logic        ring_in;
logic        ring_shift;
logic        ring_update;
wire         ring_out;
logic        scan_en;
logic        scan_mode;
logic [16:0] scan_in;
wire  [16:0] scan_out;

logic [7:0]  host_valid;
logic [8*64-1:0] host_bus;
wire  [7:0]  host_ready;
wire  [16*48-1:0] phy_bus;
logic [15:0] phy_ready;

`define PCX_HOST(i) \
  .host``i``_valid(host_valid[i]), .host``i``_data(host_bus[i*64 +: 64]), .host``i``_ready(host_ready[i]),
`define PCX_PHY(c) \
  .phy``c``_cmd(phy_bus[c*48 +: 48]), .phy``c``_ready(phy_ready[c]),

adour_pcx dut (
  `PCX_HOST(0) `PCX_HOST(1) `PCX_HOST(2) `PCX_HOST(3)
  `PCX_HOST(4) `PCX_HOST(5) `PCX_HOST(6) `PCX_HOST(7)
  `PCX_PHY(0) `PCX_PHY(1) `PCX_PHY(2) `PCX_PHY(3)
  `PCX_PHY(4) `PCX_PHY(5) `PCX_PHY(6) `PCX_PHY(7)
  `PCX_PHY(8) `PCX_PHY(9) `PCX_PHY(10) `PCX_PHY(11)
  `PCX_PHY(12) `PCX_PHY(13) `PCX_PHY(14) `PCX_PHY(15)
  .ring_in(ring_in), .ring_shift(ring_shift), .ring_update(ring_update), .ring_out(ring_out),
  .clk_a(clk_a), .clk_b(clk_b), .clk_ring(clk_ring), .clk_scan(clk_scan), .clk_core_out(clk_core_out),
  .core_rst_n(core_rst_n), .ring_rst_n(ring_rst_n),
  .scan_en(scan_en), .scan_mode(scan_mode), .scan_in(scan_in), .scan_out(scan_out)
);

// Command word of one channel
function automatic logic [47:0] phy_cmd(input int c);
  return phy_bus[c*48 +: 48];
endfunction

// Clock periods in ns
localparam real PERIOD_A = 1.250;
localparam real PERIOD_B = 1.876;
localparam real PERIOD_RING = 10.0;
localparam real PERIOD_SCAN = 10.0;
