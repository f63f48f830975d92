module slb_hazard #(
  parameter int PARK_DEPTH = 32,
  localparam int ENTRY_BITS = $clog2(PARK_DEPTH)
) (
  input  logic                  clk,
  input  logic                  core_rst_n,
  input  logic [31:0]           s2_hazard_tag,
  input  logic                  allocate,
  input  logic                  park,
  input  logic [3:0]            write_slot,
  input  logic [15:0]           drained,
  input  logic [ENTRY_BITS-1:0] head_entry,
  input  logic                  release_valid,
  output logic                  match,
  output logic [ENTRY_BITS-1:0] match_entry,
  output logic                  head_written,
  output logic                  credit_ok,
  input  logic                  scan_en
);

  logic [31:0]                        s3_tag;
  logic [31:0]                        s4_tag;
  logic [31:0]                        s5_tag;
  // each entry's element is driven on its own gated clocks
  // verilator lint_off MULTIDRIVEN
  logic [PARK_DEPTH-1:0]              held;
  logic [PARK_DEPTH-1:0]              written;
  logic [PARK_DEPTH-1:0][31:0]        tag;
  logic [PARK_DEPTH-1:0][3:0]         slot;
  logic [PARK_DEPTH-1:0][6:0]         parked;
  // verilator lint_on MULTIDRIVEN
  logic [PARK_DEPTH-1:0]              state_clk;
  logic [PARK_DEPTH-1:0]              tag_clk;
  logic [PARK_DEPTH-1:0]              s5_match;
  logic                               s5_eq_prev;
  logic                               newest_valid;
  logic [ENTRY_BITS-1:0]              newest_entry;
  logic [PARK_DEPTH-1:0]              qualified;
  logic [PARK_DEPTH-1:0]              match_onehot;
  logic [PARK_DEPTH-1:0]              park_onehot;
  logic [PARK_DEPTH-1:0]              release_onehot;
  logic [PARK_DEPTH-1:0]              alloc_onehot;
  logic [PARK_DEPTH-1:0]              alloc_candidate;
  logic [ENTRY_BITS-1:0]              alloc_entry;
  logic                               alloc_possible;
  logic [PARK_DEPTH-1:0]              free;
  logic [ENTRY_BITS:0]                held_count;

  // tag pipeline
  always_ff @(posedge clk) begin
    s3_tag <= s2_hazard_tag;
    s4_tag <= s3_tag;
    s5_tag <= s4_tag;
  end

  // s5 compare with every held entry
  always_ff @(posedge clk) begin
    for (int i = 0; i < PARK_DEPTH; i++) begin
      s5_match[i] <= held[i] & (tag[i] == s4_tag);
    end
    s5_eq_prev <= s4_tag == s5_tag;
  end

  // s6 match: entries still held, and the entry allocated in the previous cycle
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      newest_valid <= 1'b0;
    end else begin
      newest_valid <= allocate;
    end
  end

  always_ff @(posedge clk) begin
    newest_entry <= alloc_entry;
  end

  always_comb begin
    qualified = s5_match & held;
    for (int i = 0; i < PARK_DEPTH; i++) begin
      if (newest_valid && s5_eq_prev && newest_entry == ENTRY_BITS'(i)) begin
        qualified[i] = 1'b1;
      end
    end
  end

  always_comb begin
    match = 1'b0;
    match_entry = '0;
    match_onehot = '0;
    for (int i = PARK_DEPTH - 1; i >= 0; i--) begin
      if (qualified[i]) begin
        match = 1'b1;
        match_entry = ENTRY_BITS'(i);
        match_onehot = '0;
        match_onehot[i] = 1'b1;
      end
    end
  end

  assign park_onehot = match_onehot & {PARK_DEPTH{park}};

  // allocation of the lowest free entry
  always_comb begin
    alloc_possible = 1'b0;
    alloc_entry = '0;
    alloc_candidate = '0;
    for (int i = PARK_DEPTH - 1; i >= 0; i--) begin
      if (!held[i]) begin
        alloc_possible = 1'b1;
        alloc_entry = ENTRY_BITS'(i);
        alloc_candidate = '0;
        alloc_candidate[i] = 1'b1;
      end
    end
  end

  assign alloc_onehot = alloc_candidate & {PARK_DEPTH{allocate}};

  // release of the oldest park record
  // entry numbers past PARK_DEPTH decode to nothing, to keep the selects in range
  always_comb begin
    release_onehot = '0;
    head_written = 1'b0;
    for (int i = 0; i < PARK_DEPTH; i++) begin
      if (head_entry == ENTRY_BITS'(i)) begin
        release_onehot[i] = release_valid;
        head_written = written[i];
      end
    end
  end

  // entry state
  for (genvar i = 0; i < PARK_DEPTH; i++) begin : g_entry
    assign free[i] = held[i] & written[i] & (parked[i] == 7'd0) & ~park_onehot[i];

    // the state of an entry changes only while it is held or as it is allocated. The park and
    // allocation of the s6 decision arrive late, so the gate opens for every held entry and the
    // free candidate instead. Entry 0 is one or the other in every cycle, so its state runs on the
    // free clock.
    if (i == 0) begin : g_free_clock
      assign state_clk[i] = clk;
    end else begin : g_state_gate
      slb_clock_gate u_state_gate (
        .clk        (clk),
        .enable     (~core_rst_n | held[i] | alloc_candidate[i]),
        .test_enable(scan_en),
        .gated_clk  (state_clk[i])
      );
    end

    always_ff @(posedge state_clk[i]) begin
      if (!core_rst_n) begin
        held[i] <= 1'b0;
        written[i] <= 1'b0;
        parked[i] <= 7'd0;
      end else begin
        if (alloc_onehot[i]) begin
          held[i] <= 1'b1;
          written[i] <= 1'b0;
        end else if (free[i]) begin
          held[i] <= 1'b0;
          written[i] <= 1'b0;
        end else if (held[i] && drained[slot[i]]) begin
          written[i] <= 1'b1;
        end
        if (park_onehot[i] && !release_onehot[i]) begin
          parked[i] <= parked[i] + 7'd1;
        end else if (release_onehot[i] && !park_onehot[i]) begin
          parked[i] <= parked[i] - 7'd1;
        end
      end
    end

    // the free candidate takes the tag and slot in every cycle, so that their enables do not wait for
    // the s6 decision; an entry that is not allocated stays free
    slb_clock_gate u_tag_gate (
      .clk        (clk),
      .enable     (alloc_candidate[i]),
      .test_enable(scan_en),
      .gated_clk  (tag_clk[i])
    );

    always_ff @(posedge tag_clk[i]) begin
      tag[i] <= s5_tag;
      slot[i] <= write_slot;
    end

    a_no_free_with_records : assert property (@(posedge clk) disable iff (!core_rst_n)
      free[i] |-> parked[i] == 7'd0 && !release_onehot[i]);
    a_park_on_held : assert property (@(posedge clk) disable iff (!core_rst_n)
      park_onehot[i] |-> held[i]);
  end

  // credit
  always_comb begin
    held_count = '0;
    for (int i = 0; i < PARK_DEPTH; i++) begin
      held_count = held_count + (ENTRY_BITS + 1)'(held[i]);
    end
  end

  assign credit_ok = held_count <= (ENTRY_BITS + 1)'(PARK_DEPTH - 10);

  a_no_overflow : assert property (@(posedge clk) disable iff (!core_rst_n) allocate |-> alloc_possible);
  a_release_held : assert property (@(posedge clk) disable iff (!core_rst_n)
    release_valid |-> held[head_entry] && written[head_entry] && parked[head_entry] != 7'd0);

endmodule
