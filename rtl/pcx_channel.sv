// Channel queue and command path

module pcx_channel #(
  parameter int WINDOW = 8
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        deliver_valid,
  input  logic [45:0] deliver_entry,
  input  logic [7:0]  read_busy,
  input  logic [7:0]  write_busy,
  input  logic [7:0]  refresh_busy,
  input  logic [11:0] refresh_interval,
  input  logic        phy_ready,
  output logic [47:0] phy_cmd,
  output logic        credit_return
);

  // PHY ready at the pin
  logic ready_q;

  always_ff @(posedge clk) begin
    ready_q <= phy_ready;
  end

  // lowest free slot
  logic [31:0] free_q;
  logic [4:0]  write_slot;
  logic [31:0] allocate;

  always_comb begin
    write_slot = '0;
    for (int s = 31; s >= 0; s--) begin
      if (free_q[s]) begin
        write_slot = 5'(s);
      end
    end
  end

  always_comb begin
    allocate = '0;
    allocate[write_slot] = deliver_valid;
  end

  // scheduler, pick register at T4
  logic       pick_valid;
  logic       pick_refresh;
  logic [4:0] pick_slot;
  logic [3:0] pick_bank;

  pcx_scheduler #(
    .WINDOW (WINDOW)
  ) u_scheduler (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .arrival_valid     (deliver_valid),
    .arrival_slot      (write_slot),
    .arrival_bank      (deliver_entry[23:20]),
    .arrival_write     (deliver_entry[40]),
    .read_busy         (read_busy),
    .write_busy        (write_busy),
    .refresh_busy      (refresh_busy),
    .refresh_interval  (refresh_interval),
    .ready             (ready_q),
    .pick_valid        (pick_valid),
    .pick_refresh      (pick_refresh),
    .pick_slot         (pick_slot),
    .pick_bank         (pick_bank)
  );

  // queue macro, write at T3 and read at T5
  logic        read_enable;
  logic [45:0] read_data;

  assign read_enable = pick_valid && !pick_refresh;

  pcx_queue_ram u_queue (
    .clk           (clk),
    .write_enable  (deliver_valid),
    .write_address (write_slot),
    .write_data    (deliver_entry),
    .read_enable   (read_enable),
    .read_address  (pick_slot),
    .read_data     (read_data)
  );

  // Free the slot on the edge that reads it. Its earliest rewrite is then
  // one edge later, so the macro never reads and writes one address together.
  logic [31:0] release_slot;

  always_comb begin
    release_slot = '0;
    release_slot[pick_slot] = read_enable;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      free_q <= '1;
    end else begin
      free_q <= (free_q & ~allocate) | release_slot;
    end
  end

  // check slot use
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(deliver_valid && read_enable && write_slot == pick_slot));
      assert (!(deliver_valid && free_q == '0));
    end
  end

  // read stage at T5
  logic       read_valid_q;
  logic       read_refresh_q;
  logic [3:0] read_bank_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid_q <= 1'b0;
      credit_return <= 1'b0;
    end else begin
      read_valid_q <= pick_valid;
      credit_return <= read_enable;
    end
  end

  always_ff @(posedge clk) begin
    read_refresh_q <= pick_refresh;
    read_bank_q <= pick_bank;
  end

  // command register at T6
  logic        command_clk;
  logic        command_valid_q;
  logic        command_refresh_q;
  logic [45:0] command_entry_q;

  pcx_clock_gate u_command_gate (
    .clk         (clk),
    .enable      (read_valid_q),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

  always_ff @(posedge command_clk) begin
    command_refresh_q <= read_refresh_q;
    command_entry_q <= read_refresh_q ? {22'd0, read_bank_q, 20'd0} : read_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      command_valid_q <= 1'b0;
    end else begin
      command_valid_q <= read_valid_q;
    end
  end

  // Gate valid with the reset itself so that no command leaves on the
  // first reset cycle, before the valid register has cleared.
  assign phy_cmd = {command_entry_q, command_refresh_q, command_valid_q && !rst};

endmodule
