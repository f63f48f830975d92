// The APB domain and the SRAM macros are cut out as for the credit proof, so the commands, the
// resets that the control block drives and every word read from a macro are free in each cycle.
// Three tops share the view of the write queue. slb_queue_lemma_formal proves the invariants of
// the age order, the bank decode and the read, slb_drain_formal proves from the first two that a
// cycle without a read drains a waiting slot, and slb_queue_formal assumes that and the read
// invariant and proves that slot 13 is never loaded.

module slb_queue_view (
  input  logic [15:0]        valid,
  input  logic [15:0][15:0]  older,
  input  logic [15:0][2:0]   bank,
  input  logic [15:0][7:0]   bank_onehot,
  output logic [4:0]         queue_held,
  output logic               age_ordered,
  output logic               banks_decoded
);

  logic [15:0][15:0] older_column;

  always_comb begin
    queue_held = '0;
    for (int i = 0; i < 16; i++) queue_held = queue_held + 5'(valid[i]);
  end

  // strict and transitive order of the held slots
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      for (int j = 0; j < 16; j++) older_column[j][i] = older[i][j];
    end
    age_ordered = 1'b1;
    for (int i = 0; i < 16; i++) begin
      if (valid[i] && older[i][i]) age_ordered = 1'b0;
      for (int k = 0; k < 16; k++) begin
        if (i != k && valid[i] && valid[k] && older[i][k] == older[k][i]) age_ordered = 1'b0;
        if (valid[i] && valid[k] && !older[i][k] && |(older[i] & older_column[k] & valid)) age_ordered = 1'b0;
      end
    end
  end

  // A held slot's bank decode names exactly its bank, so the slot belongs to one channel. Slot 13
  // is left out because the queue proof has it free anyway, and in the mutant that never loads
  // its word the decode of a held slot 13 would be stale.
  always_comb begin
    banks_decoded = 1'b1;
    for (int i = 0; i < 16; i++) begin
      if (i != 13 && valid[i] && bank_onehot[i] != 8'(1) << bank[i]) banks_decoded = 1'b0;
    end
  end

endmodule

module slb_queue_lemma_formal (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,
  input  logic         desc_tvalid,
  input  logic [383:0] desc_tdata,
  input  logic         dec_tready,
  input  logic         pt_in_valid,
  input  logic         pt_in_last,
  input  logic [511:0] pt_in_data,
  input  logic [63:0]  pt_in_keep,
  input  logic [1:0]   pt_in_user,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  input  logic [3:0]   apb_pstrb,
  input  logic [2:0]   apb_pprot,
  input  logic         scan_en,
  input  logic [15:0]  scan_in
);

  logic         desc_tready;
  logic         dec_tvalid;
  logic [95:0]  dec_tdata;
  logic         pt_out_valid;
  logic         pt_out_last;
  logic [511:0] pt_out_data;
  logic [63:0]  pt_out_keep;
  logic [1:0]   pt_out_user;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [31:0]  apb_prdata;
  logic [15:0]  scan_out;

  daetra_slb dut (.*);

  logic first = 1'b1;

  always_ff @(posedge clk) first <= 1'b0;

  formal_assume reset_first (.ok(!first || !dut.core_rst_n));

  logic [4:0] queue_held;
  logic       age_ordered;
  logic       banks_decoded;

  slb_queue_view view (
    .valid        (dut.u_install.valid),
    .older        (dut.u_install.older),
    .bank         (dut.u_install.bank),
    .bank_onehot  (dut.u_install.bank_onehot),
    .queue_held   (queue_held),
    .age_ordered  (age_ordered),
    .banks_decoded(banks_decoded)
  );

  formal_assert age_order (.ok(first || age_ordered));
  formal_assert bank_decode (.ok(first || banks_decoded));
  formal_assert read_in_s2 (.ok(first || dut.u_hash.s2_valid || dut.u_hash.s2_read_onehot == '0));

endmodule

module slb_queue_formal (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,
  input  logic         desc_tvalid,
  input  logic [383:0] desc_tdata,
  input  logic         dec_tready,
  input  logic         pt_in_valid,
  input  logic         pt_in_last,
  input  logic [511:0] pt_in_data,
  input  logic [63:0]  pt_in_keep,
  input  logic [1:0]   pt_in_user,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  input  logic [3:0]   apb_pstrb,
  input  logic [2:0]   apb_pprot,
  input  logic         scan_en,
  input  logic [15:0]  scan_in
);

  logic         desc_tready;
  logic         dec_tvalid;
  logic [95:0]  dec_tdata;
  logic         pt_out_valid;
  logic         pt_out_last;
  logic [511:0] pt_out_data;
  logic [63:0]  pt_out_keep;
  logic [1:0]   pt_out_user;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [31:0]  apb_prdata;
  logic [15:0]  scan_out;

  daetra_slb dut (.*);

  logic first = 1'b1;

  always_ff @(posedge clk) first <= 1'b0;

  formal_assume reset_first (.ok(!first || !dut.core_rst_n));

  logic [3:0] in_flight;
  logic [4:0] queue_held;
  logic       age_ordered;
  logic       banks_decoded;

  slb_queue_view view (
    .valid        (dut.u_install.valid),
    .older        (dut.u_install.older),
    .bank         (dut.u_install.bank),
    .bank_onehot  (dut.u_install.bank_onehot),
    .queue_held   (queue_held),
    .age_ordered  (age_ordered),
    .banks_decoded(banks_decoded)
  );

  assign in_flight = 4'(dut.u_ingress.ready) + 4'(dut.u_ingress.s0_valid) + 4'(dut.u_hash.s1_valid)
                   + 4'(dut.u_hash.s2_valid) + 4'(dut.u_table.s3_valid) + 4'(dut.u_table.s4_valid)
                   + 4'(dut.u_compare.s5_valid);

  logic [4:0] queue_kept;
  logic [5:0] occupancy;

  always_comb begin
    queue_kept = '0;
    for (int i = 0; i < 16; i++) queue_kept = queue_kept + 5'(dut.u_install.valid[i] & dut.u_install.kept[i]);
  end

  assign occupancy = 6'(queue_held) + 6'(in_flight);

  // proved by queue_lemma.sby and drain.sby on the same RTL
  formal_assume read_in_s2 (.ok(first || dut.u_hash.s2_valid || dut.u_hash.s2_read_onehot == '0));
  formal_assume drain_progress (.ok(first || dut.u_hash.s2_read_onehot != '0
                                    || !(|(dut.u_install.valid & ~dut.u_install.kept & ~16'h2000))
                                    || dut.u_install.drained != '0));

  formal_assert queue_bound (.ok(first || occupancy <= 6'd14));

  // A kept slot is freed at the next edge, or its bucket is written again by s5, which then loads
  // no slot, so the occupancy falls by one either way. An empty s3 follows a cycle without a read,
  // which drained a slot into the kept state unless none was waiting, and an empty s4 follows a
  // cycle with an empty s3. The only rise of the occupancy is a new ready, which needs at most 6
  // held slots.
  formal_assert gap_s3 (.ok(first || dut.u_table.s3_valid || occupancy <= 6'd13 || queue_kept != '0));
  formal_assert gap_s4 (.ok(first || dut.u_table.s4_valid || occupancy <= 6'd13));

  // A load into slot 13 needs slots 0 to 12 held while s5 is valid. The bound then leaves s4
  // empty, so the occupancy is at most 13 and at most 12 slots are held, against the 13 needed.
  // Slot 13 is therefore never loaded, and its word enable never rises.
  formal_assert queue_slot_13 (.ok(first || !dut.u_install.valid[13] && !dut.u_install.word_enable[13]));

endmodule

// A cycle without a bank read drains a slot whenever a slot other than 13 waits. The queue runs
// alone with every input free, and every state that meets the age order and the bank decode is a
// start state, so the proof covers each state that the lemma proof allows.
module slb_drain_formal (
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
  input  logic              scan_en
);

  logic [3:0]        write_slot;
  logic              forward_hit;
  logic [255:0]      forward_word;
  logic [7:0]        bank_write;
  logic [4:0][7:0]   channel_bucket;
  logic [4:0][255:0] channel_word;
  logic [15:0]       drained;
  logic              credit_ok;
  logic              starved;

  slb_install u_install (.*);

  logic [4:0] queue_held;
  logic       age_ordered;
  logic       banks_decoded;

  slb_queue_view view (
    .valid        (u_install.valid),
    .older        (u_install.older),
    .bank         (u_install.bank),
    .bank_onehot  (u_install.bank_onehot),
    .queue_held   (queue_held),
    .age_ordered  (age_ordered),
    .banks_decoded(banks_decoded)
  );

  formal_assume age_order (.ok(age_ordered));
  formal_assume bank_decode (.ok(banks_decoded));

  // The oldest eligible slot of each channel, found by pairwise comparison in four rounds, is the
  // one that the channel drains. A slot older than the winner would be older than each slot that
  // the winner beat on the way, so the solver needs four steps of transitivity at most, where
  // the bare statement that some eligible slot drains asks it for a least element.
  for (genvar c = 0; c < 5; c++) begin : g_channel
    logic [15:0]      eligible;
    logic [4:0][15:0] present;
    logic [4:0][15:0][3:0] winner;

    assign eligible = u_install.g_channel[c].channel_eligible;

    always_comb begin
      present = '0;
      winner = '0;
      for (int i = 0; i < 16; i++) begin
        present[0][i] = eligible[i];
        winner[0][i] = 4'(i);
      end
      for (int round = 0; round < 4; round++) begin
        for (int i = 0; i < (16 >> (round + 1)); i++) begin
          present[round + 1][i] = present[round][2 * i] | present[round][2 * i + 1];
          if (present[round][2 * i] && (!present[round][2 * i + 1]
              || u_install.older[winner[round][2 * i]][winner[round][2 * i + 1]])) begin
            winner[round + 1][i] = winner[round][2 * i];
          end else begin
            winner[round + 1][i] = winner[round][2 * i + 1];
          end
        end
      end
    end

    formal_assert drain_oldest (.ok(eligible == '0 || u_install.channel_select[c][winner[4][0]]));
  end

  formal_assert drain_progress (.ok(s2_read_onehot != '0 || !(|(u_install.valid & ~u_install.kept & ~16'h2000))
                                    || drained != '0));

endmodule
