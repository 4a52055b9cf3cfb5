// Channel scheduler

module pcx_scheduler #(
  parameter int WINDOW = 8
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        arrival_valid,
  input  logic [4:0]  arrival_slot,
  input  logic [3:0]  arrival_bank,
  input  logic        arrival_write,
  input  logic [7:0]  read_busy,
  input  logic [7:0]  write_busy,
  input  logic [7:0]  refresh_busy,
  input  logic [11:0] refresh_interval,
  input  logic        ready,
  output logic        pick_valid,
  output logic        pick_refresh,
  output logic [4:0]  pick_slot,
  output logic [3:0]  pick_bank
);

  localparam int DEPTH = 33 - WINDOW;
  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam int BANKS = 16;

  // window state
  logic [WINDOW-1:0]               valid_q;
  logic [3:0]                      entry_bank [WINDOW];
  logic [4:0]                      entry_slot [WINDOW];
  logic                            entry_write [WINDOW];
  logic [WINDOW-1:0][WINDOW-1:0]   age;

  // overflow state
  logic [9:0]                      overflow_entry [DEPTH];
  logic [POINTER_BITS-1:0]         head_q;
  logic [POINTER_BITS-1:0]         tail_q;
  logic [COUNT_BITS-1:0]           overflow_count_q;

  // bank and refresh state
  logic [BANKS-1:0]                bank_free_q;
  logic [BANKS-1:0]                timer_ready_q;
  logic [11:0]                     refresh_count_q;
  logic                            refresh_pending_q;
  logic [3:0]                      refresh_bank_q;

  // insert position
  logic [WINDOW-1:0] insert_onehot;
  logic              window_full;

  always_comb begin
    insert_onehot = '0;
    for (int p = WINDOW - 1; p >= 0; p--) begin
      if (!valid_q[p]) begin
        insert_onehot = '0;
        insert_onehot[p] = 1'b1;
      end
    end
  end

  assign window_full = &valid_q;

  // choose between arrival and refill
  logic        overflow_empty;
  logic        overflow_full;
  logic        insert;
  logic        push;
  logic        pop;
  logic [9:0]  arrival_record;
  logic [9:0]  head_record;
  logic [9:0]  insert_record;
  logic [WINDOW-1:0] insert_at;

  assign overflow_empty = overflow_count_q == '0;
  assign overflow_full = overflow_count_q == COUNT_BITS'(DEPTH);
  assign insert = !window_full && (arrival_valid || !overflow_empty);
  assign pop = !window_full && !overflow_empty;
  assign push = arrival_valid && (window_full || !overflow_empty);
  assign arrival_record = {arrival_slot, arrival_bank, arrival_write};
  assign head_record = overflow_entry[head_q];
  assign insert_record = overflow_empty ? arrival_record : head_record;
  assign insert_at = insert ? insert_onehot : '0;

  logic [4:0] insert_slot;
  logic [3:0] insert_bank;
  logic       insert_write;

  assign insert_slot = insert_record[9:5];
  assign insert_bank = insert_record[4:1];
  assign insert_write = insert_record[0];

  // overflow entries
  for (genvar k = 0; k < DEPTH; k++) begin : g_overflow
    logic        entry_clk;
    logic [9:0]  record_q;

    pcx_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && tail_q == POINTER_BITS'(k)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      record_q <= arrival_record;
    end

    assign overflow_entry[k] = record_q;
  end

  // overflow pointers
  always_ff @(posedge clk) begin
    if (rst) begin
      head_q <= '0;
      tail_q <= '0;
      overflow_count_q <= '0;
    end else begin
      if (pop) begin
        head_q <= (head_q == POINTER_BITS'(DEPTH - 1)) ? '0 : head_q + 1'b1;
      end
      if (push) begin
        tail_q <= (tail_q == POINTER_BITS'(DEPTH - 1)) ? '0 : tail_q + 1'b1;
      end
      if (push && !pop) begin
        overflow_count_q <= overflow_count_q + 1'b1;
      end else if (pop && !push) begin
        overflow_count_q <= overflow_count_q - 1'b1;
      end
    end
  end

  // check overflow bound
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(push && overflow_full));
    end
  end

  // window entry fields
  for (genvar p = 0; p < WINDOW; p++) begin : g_entry
    logic       entry_clk;
    logic [4:0] slot_q;
    logic [3:0] bank_q;
    logic       write_q;

    pcx_clock_gate u_gate (
      .clk         (clk),
      .enable      (insert_at[p]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      slot_q <= insert_slot;
      bank_q <= insert_bank;
      write_q <= insert_write;
    end

    assign entry_slot[p] = slot_q;
    assign entry_bank[p] = bank_q;
    assign entry_write[p] = write_q;
  end

  // age matrix
  logic matrix_clk;

  pcx_clock_gate u_matrix_gate (
    .clk         (clk),
    .enable      (insert),
    .test_enable (scan_en),
    .gated_clk   (matrix_clk)
  );

  for (genvar row = 0; row < WINDOW; row++) begin : g_row
    for (genvar column = 0; column < WINDOW; column++) begin : g_column
      if (row == column) begin : g_self
        assign age[row][column] = 1'b0;
      end else begin : g_other
        logic age_q;

        always_ff @(posedge matrix_clk) begin
          if (insert_at[row]) begin
            age_q <= valid_q[column];
          end else if (insert_at[column]) begin
            age_q <= 1'b0;
          end
        end

        assign age[row][column] = age_q;
      end
    end
  end

  // decode entry banks
  logic [BANKS-1:0] entry_bank_onehot [WINDOW];
  logic [BANKS-1:0] bank_occupied;

  always_comb begin
    bank_occupied = '0;
    for (int i = 0; i < WINDOW; i++) begin
      entry_bank_onehot[i] = '0;
      entry_bank_onehot[i][entry_bank[i]] = 1'b1;
      if (valid_q[i]) begin
        bank_occupied = bank_occupied | entry_bank_onehot[i];
      end
    end
  end

  // eligible entries
  logic [WINDOW-1:0] eligible;

  always_comb begin
    for (int i = 0; i < WINDOW; i++) begin
      eligible[i] = valid_q[i] && |(entry_bank_onehot[i] & bank_free_q);
    end
  end

  // select the oldest eligible entry
  logic [WINDOW-1:0] grant;

  always_comb begin
    for (int i = 0; i < WINDOW; i++) begin
      grant[i] = eligible[i] && !(|(age[i] & eligible));
    end
  end

  // share the command slot with refresh
  logic refresh_issue;
  logic request_enable;
  logic request_issue;

  assign refresh_issue = refresh_pending_q && timer_ready_q[refresh_bank_q] && ready;
  assign request_enable = ready && !refresh_issue;
  assign request_issue = request_enable && |eligible;

  // banks issued to this cycle
  logic [BANKS-1:0] request_bank;
  logic [BANKS-1:0] refresh_bank_onehot;
  logic [BANKS-1:0] issued;

  always_comb begin
    request_bank = '0;
    for (int i = 0; i < WINDOW; i++) begin
      if (grant[i]) begin
        request_bank = request_bank | entry_bank_onehot[i];
      end
    end
  end

  always_comb begin
    refresh_bank_onehot = '0;
    refresh_bank_onehot[refresh_bank_q] = 1'b1;
  end

  assign issued = (request_enable ? request_bank : '0) | (refresh_issue ? refresh_bank_onehot : '0);

  // picked entry fields
  logic [4:0] picked_slot;
  logic       picked_write;

  always_comb begin
    picked_slot = '0;
    picked_write = 1'b0;
    for (int i = 0; i < WINDOW; i++) begin
      if (grant[i]) begin
        picked_slot = picked_slot | entry_slot[i];
        picked_write = picked_write | entry_write[i];
      end
    end
  end

  // window valid bits
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= '0;
    end else begin
      valid_q <= (valid_q & ~(request_enable ? grant : '0)) | insert_at;
    end
  end

  // refresh interval
  logic refresh_expired;
  logic refresh_free;
  logic refresh_raise;

  assign refresh_expired = refresh_count_q <= 12'd1;
  assign refresh_free = !refresh_pending_q || refresh_issue;
  assign refresh_raise = refresh_expired && refresh_free && refresh_interval != '0;

  // Hold an expired count until the waiting refresh issues, so that no
  // refresh is dropped when one is delayed by its bank or by the PHY.
  always_ff @(posedge clk) begin
    if (rst) begin
      refresh_count_q <= refresh_interval;
    end else if (!refresh_expired) begin
      refresh_count_q <= refresh_count_q - 1'b1;
    end else if (refresh_free) begin
      refresh_count_q <= refresh_interval;
    end
  end

  // refresh request
  logic       refresh_pending_next;
  logic [3:0] refresh_bank_next;

  assign refresh_pending_next = refresh_raise || (refresh_pending_q && !refresh_issue);
  assign refresh_bank_next = refresh_raise ? refresh_bank_q + 1'b1 : refresh_bank_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      refresh_pending_q <= 1'b0;
      refresh_bank_q <= 4'd15;
    end else begin
      refresh_pending_q <= refresh_pending_next;
      refresh_bank_q <= refresh_bank_next;
    end
  end

  // bank timers
  logic [BANKS-1:0] timer_low;
  logic [7:0]       timer_load;

  assign timer_load = refresh_issue ? refresh_busy : (picked_write ? write_busy : read_busy);

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic       timer_clk;
    logic [7:0] timer_q;

    assign timer_low[b] = timer_q <= 8'd2;

    pcx_clock_gate u_gate (
      .clk         (clk),
      .enable      (rst || timer_q != '0 || bank_occupied[b] || (refresh_pending_q && refresh_bank_onehot[b])),
      .test_enable (scan_en),
      .gated_clk   (timer_clk)
    );

    // Load the longest busy time in reset, because the DRAM keeps running
    // through a core reset and a bank may still be busy.
    always_ff @(posedge timer_clk) begin
      if (rst) begin
        timer_q <= 8'd255;
      end else if (issued[b]) begin
        timer_q <= timer_load;
      end else if (timer_q != '0) begin
        timer_q <= timer_q - 1'b1;
      end
    end
  end

  // bank free flags for the next cycle
  logic [BANKS-1:0] refresh_hold;

  always_comb begin
    refresh_hold = '0;
    refresh_hold[refresh_bank_next] = refresh_pending_next;
  end

  // Keep a copy without the refresh hold for the refresh itself. Selecting
  // its bank after this register keeps the select out of the pick loop.
  always_ff @(posedge clk) begin
    if (rst) begin
      bank_free_q <= '0;
      timer_ready_q <= '0;
    end else begin
      bank_free_q <= timer_low & ~issued & ~refresh_hold;
      timer_ready_q <= timer_low & ~issued;
    end
  end

  // pick register
  logic pick_clk;

  pcx_clock_gate u_pick_gate (
    .clk         (clk),
    .enable      (refresh_issue || request_issue),
    .test_enable (scan_en),
    .gated_clk   (pick_clk)
  );

  always_ff @(posedge pick_clk) begin
    pick_refresh <= refresh_issue;
    pick_slot <= picked_slot;
    pick_bank <= refresh_bank_q;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pick_valid <= 1'b0;
    end else begin
      pick_valid <= refresh_issue || request_issue;
    end
  end

endmodule
