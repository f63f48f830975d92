module slb_install (
  input  logic              clk,
  input  logic              core_rst_n,
  input  logic [7:0]        s2_read_onehot,
  input  logic [2:0]        s4_bank,
  input  logic [7:0]        s4_bucket,
  input  logic              s5_valid,
  input  logic              s5_tcp,
  input  logic [2:0]        s5_bank,
  input  logic [7:0]        s5_bucket,
  input  logic              write_valid,
  input  logic [255:0]      write_word,
  output logic [3:0]        write_slot,
  output logic              forward_hit,
  output logic [255:0]      forward_word,
  output logic [7:0]        bank_write,
  output logic [4:0][7:0]   channel_bucket,
  output logic [4:0][255:0] channel_word,
  output logic [15:0]       drained,
  output logic              credit_ok,
  output logic              starved,
  input  logic              scan_en
);

  localparam int SLOTS = 16;

  logic [SLOTS-1:0]              valid;
  logic [SLOTS-1:0]              kept;
  // each slot's element is driven on its own gated clock
  // verilator lint_off MULTIDRIVEN
  logic [SLOTS-1:0][2:0]         bank;
  logic [SLOTS-1:0][7:0]         bank_onehot;
  logic [SLOTS-1:0][7:0]         bucket;
  logic [SLOTS-1:0][255:0]       word;
  // verilator lint_on MULTIDRIVEN
  logic [SLOTS-1:0][3:0]         wait_cycles;
  logic [SLOTS-1:0][SLOTS-1:0]   older;
  logic [SLOTS-1:0]              eligible;
  logic [4:0][SLOTS-1:0]         channel_select;
  logic [SLOTS-1:0]              same_bucket;
  logic                          same_any;
  logic [SLOTS-1:0]              free_onehot;
  logic [3:0]                    free_slot;
  logic [SLOTS-1:0]              load;
  logic [SLOTS-1:0]              replace;
  logic [SLOTS-1:0]              candidate;
  logic                          capture;
  logic                          new_slot;
  logic [SLOTS-1:0]              word_enable;
  logic [SLOTS-1:0]              word_clk;
  logic [SLOTS-1:0]              age_enable;
  logic [SLOTS-1:0]              age_clk;
  logic [SLOTS-1:0]              forward_match;
  logic [4:0]                    occupied_count;

  // banks of each channel: {0}, {1,2}, {3,4}, {5,6}, {7}
  function automatic logic [7:0] channel_banks(input int c);
    logic [7:0] banks;
    banks = '0;
    for (int k = 0; k < 8; k++) begin
      if ((k + 1) / 2 == c) begin
        banks[k] = 1'b1;
      end
    end
    return banks;
  endfunction

  // drain selection
  for (genvar i = 0; i < SLOTS; i++) begin : g_eligible
    assign eligible[i] = valid[i] & ~kept[i] & ~|(bank_onehot[i] & s2_read_onehot);
  end

  for (genvar c = 0; c < 5; c++) begin : g_channel
    logic [SLOTS-1:0] channel_eligible;
    logic [7:0]       write_bank;
    logic [7:0]       write_bucket;
    logic [255:0]     write_data;

    for (genvar i = 0; i < SLOTS; i++) begin : g_slot
      assign channel_eligible[i] = eligible[i] & |(bank_onehot[i] & channel_banks(c));
    end

    // oldest eligible word of the channel
    for (genvar i = 0; i < SLOTS; i++) begin : g_oldest
      logic [SLOTS-1:0] older_column;
      for (genvar j = 0; j < SLOTS; j++) begin : g_column
        assign older_column[j] = older[j][i];
      end
      assign channel_select[c][i] = channel_eligible[i] & ~|(channel_eligible & older_column);
    end

    always_comb begin
      write_bank = '0;
      write_bucket = '0;
      write_data = '0;
      for (int i = 0; i < SLOTS; i++) begin
        write_bank = write_bank | (bank_onehot[i] & {8{channel_select[c][i]}});
        write_bucket = write_bucket | (bucket[i] & {8{channel_select[c][i]}});
        write_data = write_data | (word[i] & {256{channel_select[c][i]}});
      end
    end

    assign channel_bucket[c] = write_bucket;
    assign channel_word[c] = write_data;

    for (genvar k = 0; k < 8; k++) begin : g_bank
      if ((k + 1) / 2 == c) begin : g_member
        assign bank_write[k] = write_bank[k];
      end
    end

    a_one_write : assert property (@(posedge clk) disable iff (!core_rst_n) $onehot0(channel_select[c]));
  end

  always_comb begin
    drained = '0;
    for (int c = 0; c < 5; c++) begin
      drained = drained | channel_select[c];
    end
  end

  // slot of the word built in s6
  for (genvar i = 0; i < SLOTS; i++) begin : g_match
    assign same_bucket[i] = valid[i] & (bank[i] == s5_bank) & (bucket[i] == s5_bucket);
    assign forward_match[i] = valid[i] & (bank[i] == s4_bank) & (bucket[i] == s4_bucket);
  end

  assign same_any = |same_bucket;

  always_comb begin
    free_onehot = '0;
    free_slot = '0;
    for (int i = SLOTS - 1; i >= 0; i--) begin
      if (!valid[i]) begin
        free_onehot = '0;
        free_onehot[i] = 1'b1;
        free_slot = 4'(i);
      end
    end
  end

  always_comb begin
    write_slot = free_slot;
    for (int i = 0; i < SLOTS; i++) begin
      if (same_bucket[i]) begin
        write_slot = 4'(i);
      end
    end
  end

  assign replace = same_bucket & {SLOTS{write_valid}};
  assign load = free_onehot & {SLOTS{write_valid & ~same_any}};

  // s5 forwarding of queued and just written words
  always_comb begin
    forward_word = '0;
    for (int i = 0; i < SLOTS; i++) begin
      forward_word = forward_word | (word[i] & {256{forward_match[i]}});
    end
  end

  assign forward_hit = |forward_match;

  // slot state
  // the candidate slot takes the s6 word for every tcp descriptor, written or not, so that the
  // 4,096 word enables do not wait for the s6 decision. without a write the word equals the held
  // word of its bucket, or lands in a free slot
  assign candidate = same_any ? same_bucket : free_onehot;
  assign capture = s5_valid & s5_tcp;
  assign new_slot = capture & ~same_any;

  for (genvar i = 0; i < SLOTS; i++) begin : g_slot
    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        valid[i] <= 1'b0;
        kept[i] <= 1'b0;
      end else if (load[i] || replace[i]) begin
        valid[i] <= 1'b1;
        kept[i] <= 1'b0;
      end else if (drained[i]) begin
        kept[i] <= 1'b1;
      end else if (kept[i]) begin
        valid[i] <= 1'b0;
        kept[i] <= 1'b0;
      end
    end

    // cycles pending since the last write of the slot
    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        wait_cycles[i] <= 4'd0;
      end else if (valid[i] && !kept[i] && !drained[i]) begin
        wait_cycles[i] <= wait_cycles[i] + 4'd1;
      end else begin
        wait_cycles[i] <= 4'd0;
      end
    end

    // word, bank and bucket of a slot on one gate. A replacement loads the bank and bucket that
    // the slot already holds, and a free slot's are read only once the slot is loaded
    assign word_enable[i] = candidate[i] & capture;

    slb_clock_gate u_word_gate (
      .clk        (clk),
      .enable     (word_enable[i]),
      .test_enable(scan_en),
      .gated_clk  (word_clk[i])
    );

    always_ff @(posedge word_clk[i]) begin
      word[i] <= write_word;
      bank[i] <= s5_bank;
      bank_onehot[i] <= 8'(1) << s5_bank;
      bucket[i] <= s5_bucket;
    end

    // age order: the free candidate is younger than every slot held when it is loaded. A row is
    // read only while its slot is held, so it changes only in cycles that can load a free slot:
    // cleared in its own slot's, and set where a held slot sees another slot loaded
    assign age_enable[i] = new_slot & (free_onehot[i] | valid[i]);

    slb_clock_gate u_age_gate (
      .clk        (clk),
      .enable     (age_enable[i]),
      .test_enable(scan_en),
      .gated_clk  (age_clk[i])
    );

    for (genvar j = 0; j < SLOTS; j++) begin : g_age
      always_ff @(posedge age_clk[i]) begin
        older[i][j] <= ~free_onehot[i] & (older[i][j] | free_onehot[j]);
      end
    end

    a_same_word : assert property (@(posedge clk) disable iff (!core_rst_n)
      same_bucket[i] && capture && !write_valid |-> word[i] == write_word);
  end

  // starvation and credit
  always_comb begin
    starved = 1'b0;
    for (int i = 0; i < SLOTS; i++) begin
      starved = starved | (valid[i] & ~kept[i] & (wait_cycles[i] == 4'd15));
    end
  end

  always_comb begin
    occupied_count = '0;
    for (int i = 0; i < SLOTS; i++) begin
      occupied_count = occupied_count + 5'(valid[i]);
    end
  end

  assign credit_ok = occupied_count <= 5'(SLOTS - 10);

  // invariants
  for (genvar i = 0; i < SLOTS; i++) begin : g_check
    for (genvar j = i + 1; j < SLOTS; j++) begin : g_pair
      a_one_word_a_bucket : assert property (@(posedge clk) disable iff (!core_rst_n)
        !(valid[i] && valid[j] && bank[i] == bank[j] && bucket[i] == bucket[j]));
    end
  end

  a_no_overflow : assert property (@(posedge clk) disable iff (!core_rst_n)
    !(write_valid && !same_any && &valid));
  a_write_captured : assert property (@(posedge clk) disable iff (!core_rst_n) write_valid |-> capture);

endmodule
