// The APB domain and the SRAM macros are cut out as for the credit proof, so the commands, the
// resets that the control block drives and every word read from a macro are free in each cycle.
// Two tops share the view of the write queue: slb_queue_lemma_formal proves the invariants that
// the slot 13 argument needs, and slb_queue_formal assumes them and proves the argument itself.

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

  // proved by queue_lemma.sby on the same RTL
  formal_assume age_order (.ok(first || age_ordered));
  formal_assume bank_decode (.ok(first || banks_decoded));
  formal_assume read_in_s2 (.ok(first || dut.u_hash.s2_valid || dut.u_hash.s2_read_onehot == '0));

  formal_assert queue_bound (.ok(first || 6'(queue_held) + 6'(in_flight) <= 6'd14));

  // A load into slot 13 needs slots 0 to 12 held while s5 is valid. Held slots plus the in-flight
  // count never exceed 14, so s4 is then empty, s2 was empty two cycles before, and that cycle's
  // drain frees a slot in time. Slot 13 is therefore never loaded, and its word enable never rises.
  formal_assert queue_slot_13 (.ok(first || !dut.u_install.valid[13] && !dut.u_install.word_enable[13]));

endmodule
