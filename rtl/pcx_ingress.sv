// Host ingress buffer

module pcx_ingress (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,
  input  logic              host_valid,
  input  logic [63:0]       host_data,
  output logic              host_ready,
  input  logic [3:0][33:0]  channel_mask,
  input  logic [3:0][33:0]  bank_mask,
  output logic              head_valid,
  output logic [15:0]       head_channel,
  output logic [45:0]       head_entry,
  input  logic              pop
);

  logic [41:0] address;
  logic [33:0] hash_input;
  logic [14:0] row;
  logic [4:0]  column;
  logic [3:0]  channel;
  logic [3:0]  bank;
  logic [15:0] in_channel;
  logic [45:0] in_entry;

  // Split the request word
  assign address = host_data[41:0];
  assign hash_input = address[41:8];
  assign row = address[27:13];
  assign column = address[12:8];

  // Hash channel and bank
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      channel[k] = address[k] ^ (^(hash_input & channel_mask[k]));
      bank[k] = address[4 + k] ^ (^(hash_input & bank_mask[k]));
    end
  end

  // Decode the channel
  always_comb begin
    in_channel = '0;
    in_channel[channel] = 1'b1;
  end

  // Build the queue entry
  assign in_entry = {host_data[63:62], host_data[61:58], host_data[57:42], bank, column, row};

  // Buffer control
  logic ready_q;
  logic skid_valid;
  logic push;
  logic head_next;
  logic skid_next;

  assign host_ready = ready_q & ~rst;
  assign push = host_valid & host_ready;
  assign head_next = (head_valid & ~pop) | skid_valid | push;
  assign skid_next = head_valid & ~pop & (skid_valid | push);

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      head_valid <= head_next;
      skid_valid <= skid_next;
      ready_q <= ~skid_next;
    end
  end

  // Gate the entry clocks
  logic head_load;
  logic skid_load;
  logic head_clk;
  logic skid_clk;

  // The head reloads on any pop and the skid entry on any push behind a held
  // head. Loads into an entry that stays invalid are harmless.
  assign head_load = head_valid ? pop : push;
  assign skid_load = head_valid & push;

  pcx_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  pcx_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  // Skid entry
  logic [15:0] skid_channel;
  logic [45:0] skid_entry;

  always_ff @(posedge skid_clk) begin
    skid_channel <= in_channel;
    skid_entry <= in_entry;
  end

  // Head entry
  always_ff @(posedge head_clk) begin
    if (skid_valid) begin
      head_channel <= skid_channel;
      head_entry <= skid_entry;
    end else begin
      head_channel <= in_channel;
      head_entry <= in_entry;
    end
  end

endmodule
