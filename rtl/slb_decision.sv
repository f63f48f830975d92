module slb_decision
  import slb_pkg::*;
#(
  parameter int PARK_DEPTH = 32,
  localparam int ENTRY_BITS = $clog2(PARK_DEPTH)
) (
  input  logic                  clk,
  input  logic                  core_rst_n,
  input  logic                  port_rst_n,
  input  logic [15:0]           s2_handle,
  input  logic                  s2_syn,
  input  logic                  s2_ack,
  input  logic                  s2_fin,
  input  logic                  s2_rst,
  input  logic                  s2_tcp,
  input  logic [4:0]            epoch,
  input  logic [7:0]            s4_engine,
  input  logic [31:0]           s5_cookie,
  input  logic                  s5_cookie_ok,
  input  logic                  s5_valid,
  input  logic [2:0]            s5_bank,
  input  logic [7:0]            s5_bucket,
  input  logic [47:0]           s5_tag,
  input  logic [255:0]          bucket_word,
  input  logic                  hit,
  input  logic [1:0]            hit_way,
  input  logic                  hit_current,
  input  logic                  victim_found,
  input  logic [1:0]            victim_way,
  input  logic                  all_usable,
  input  logic                  hazard_match,
  input  logic [ENTRY_BITS-1:0] hazard_entry,
  output logic                  s5_tcp,
  output logic [4:0]            s3_epoch,
  output logic [4:0]            s4_epoch,
  output logic [4:0]            s5_epoch,
  output logic                  write_valid,
  output logic [255:0]          write_word,
  output logic [3:0]            write_way,
  output logic                  write_live,
  output logic                  allocate,
  output logic                  park,
  output logic                  park_valid,
  output logic [15:0]           park_handle,
  output logic [1:0]            park_action,
  output logic [7:0]            park_engine,
  output logic [4:0]            park_flags,
  output logic [12:0]           park_index,
  output logic [ENTRY_BITS-1:0] park_entry,
  output logic                  slot_free,
  input  logic                  release_valid,
  input  logic [15:0]           release_handle,
  input  logic [1:0]            release_action,
  input  logic [7:0]            release_engine,
  input  logic [4:0]            release_flags,
  input  logic [12:0]           release_index,
  input  logic                  core_ready,
  input  logic                  hazard_credit_ok,
  input  logic                  queue_credit_ok,
  input  logic                  park_credit_ok,
  input  logic                  queue_starved,
  input  logic                  release_starved,
  output logic                  ingress_allow,
  input  logic                  dec_tready,
  output logic                  dec_tvalid,
  output logic [DEC_WIDTH-1:0]  dec_tdata,
  output logic                  ev_decision,
  output logic                  ev_forward,
  output logic                  ev_synack,
  output logic                  ev_steer,
  output logic                  ev_drop,
  output logic                  ev_install,
  output logic                  ev_park,
  input  logic                  scan_en
);

  localparam int FIFO_DEPTH = 16;

  // a decision record: handle, engine, action, cookie, connection index and flags
  typedef struct packed {
    logic        closed;
    logic        full;
    logic        unvalidated;
    logic        released;
    logic        installed;
    logic        hit;
    logic [1:0]  way;
    logic [7:0]  bucket;
    logic [2:0]  bank;
    logic [31:0] cookie;
    logic [1:0]  action;
    logic [7:0]  engine;
    logic [15:0] handle;
  } decision_t;

  logic [15:0]      s3_handle;
  logic [15:0]      s4_handle;
  logic [15:0]      s5_handle;
  logic [3:0]       s3_flags;
  logic [3:0]       s4_flags;
  logic [3:0]       s5_flags;
  logic             s3_tcp;
  logic             s4_tcp;
  logic [4:0]       s1_epoch;
  logic [4:0]       s2_epoch;
  logic [7:0]       s5_engine;
  logic             syn;
  logic             ack;
  logic             fin;
  logic             rst;
  logic [57:0]      hit_entry;
  logic             mark;
  logic             validated;
  logic             tcp_miss;
  logic             synack;
  logic             install;
  logic             full;
  logic             unvalidated;
  logic             drop;
  logic             closing;
  logic             closed;
  logic             hit_write;
  logic             mark_write;
  logic [63:0]      install_entry;
  logic [63:0]      hit_new_entry;
  decision_t        decision;
  logic             s6_valid;
  logic             s6_park;
  decision_t        s6_decision;
  logic [ENTRY_BITS-1:0] s6_entry;
  decision_t        release_decision;
  logic             incoming_valid;
  decision_t        incoming;
  // each entry is driven on its own gated clock. A packed array, because an unpacked one written on
  // 16 clocks is read as a memory that the RTL-to-netlist check cannot model.
  // verilator lint_off MULTIDRIVEN
  decision_t [FIFO_DEPTH-1:0] fifo;
  // verilator lint_on MULTIDRIVEN
  logic [FIFO_DEPTH-1:0] entry_enable;
  logic [FIFO_DEPTH-1:0] entry_clk;
  logic [3:0]       fifo_read;
  logic [3:0]       fifo_write;
  logic [4:0]       fifo_count;
  logic             fifo_empty;
  logic             fifo_push;
  logic             fifo_pop;
  logic             out_valid;
  decision_t        out_decision;
  logic             out_free;
  logic             transfer;

  // sideband pipeline; the epoch is the one in force as the descriptor enters s1
  always_ff @(posedge clk) begin
    s3_handle <= s2_handle;
    s4_handle <= s3_handle;
    s5_handle <= s4_handle;
    s3_flags <= {s2_rst, s2_fin, s2_ack, s2_syn};
    s4_flags <= s3_flags;
    s5_flags <= s4_flags;
    s3_tcp <= s2_tcp;
    s4_tcp <= s3_tcp;
    s5_tcp <= s4_tcp;
    s1_epoch <= epoch;
    s2_epoch <= s1_epoch;
    s3_epoch <= s2_epoch;
    s4_epoch <= s3_epoch;
    s5_epoch <= s4_epoch;
    s5_engine <= s4_engine;
  end

  assign {rst, fin, ack, syn} = s5_flags;

  // s6 decision rules
  assign hit_entry = bucket_word[64*hit_way +: 58];
  assign mark = bucket_word[63];
  assign validated = ack & ~syn & ~fin & ~rst & s5_cookie_ok;
  assign tcp_miss = s5_tcp & ~hit;
  assign synack = tcp_miss & syn & ~ack;
  assign install = tcp_miss & validated & victim_found;
  assign full = tcp_miss & validated & ~victim_found;
  assign unvalidated = tcp_miss & ~(syn & ~ack) & ~validated & mark;
  assign drop = tcp_miss & ~(syn & ~ack) & ~validated & ~mark;
  assign closing = fin & (hit_entry[57:56] == 2'd1);
  assign closed = s5_tcp & hit & (rst | closing);

  always_comb begin
    decision = '0;
    decision.handle = s5_handle;
    decision.hit = s5_tcp & hit;
    decision.installed = install;
    decision.unvalidated = unvalidated;
    decision.full = full;
    decision.closed = closed;
    if (!s5_tcp) begin
      decision.action = ACTION_STEER;
      decision.engine = s5_engine;
    end else if (hit) begin
      decision.action = ACTION_FORWARD;
      decision.engine = hit_entry[55:48];
      decision.bank = s5_bank;
      decision.bucket = s5_bucket;
      decision.way = hit_way;
    end else if (synack) begin
      decision.action = ACTION_SYNACK;
      decision.cookie = s5_cookie;
    end else if (install) begin
      decision.action = ACTION_FORWARD;
      decision.engine = s5_engine;
      decision.bank = s5_bank;
      decision.bucket = s5_bucket;
      decision.way = victim_way;
    end else if (drop) begin
      decision.action = ACTION_DROP;
    end else begin
      decision.action = ACTION_STEER;
      decision.engine = s5_engine;
    end
  end

  // forwards and steers of tcp descriptors park on a matching hazard entry; a validated miss is
  // always one of the two, so the victim search stays off this path
  assign park = s5_valid & s5_tcp & hazard_match & (hit | validated | (~(syn & ~ack) & mark));
  assign allocate = s5_valid & install;

  // whole-bucket write
  assign hit_write = s5_tcp & hit & (rst | closing | ~hit_current);
  assign mark_write = full & ~mark;
  assign write_valid = s5_valid & (hit_write | install | mark_write);
  assign write_live = install | ~rst;

  assign install_entry = {1'b0, s5_epoch, 2'd1, s5_engine, s5_tag};
  assign hit_new_entry = rst ? 64'd0 : {1'b0, s5_epoch, (closing ? 2'd2 : hit_entry[57:56]), hit_entry[55:0]};

  always_comb begin
    write_word = bucket_word;
    write_way = '0;
    for (int w = 0; w < 4; w++) begin
      if (install && victim_way == 2'(w)) begin
        write_word[64*w +: 64] = install_entry;
        write_way[w] = 1'b1;
      end else if (hit_write && hit_way == 2'(w)) begin
        write_word[64*w +: 64] = hit_new_entry;
        write_way[w] = 1'b1;
      end
    end

    // overflow mark in way 0: set by a full bucket, cleared by an install into an all-usable bucket
    write_word[63] = (mark | full) & ~(install & all_usable);
  end

  // s6 register
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      s6_valid <= 1'b0;
      s6_park <= 1'b0;
    end else begin
      s6_valid <= s5_valid;
      s6_park <= park;
    end
  end

  always_ff @(posedge clk) begin
    s6_decision <= decision;
    s6_entry <= hazard_entry;
  end

  assign park_valid = s6_valid & s6_park;
  assign park_handle = s6_decision.handle;
  assign park_action = s6_decision.action;
  assign park_engine = s6_decision.engine;
  assign park_flags = {s6_decision.closed, s6_decision.full, s6_decision.unvalidated, s6_decision.installed, s6_decision.hit};
  assign park_index = {s6_decision.way, s6_decision.bucket, s6_decision.bank};
  assign park_entry = s6_entry;

  // s7: a release takes a cycle in which s6 has no decision, behind whatever the fifo holds, while the fifo
  // has the room that the credit rule keeps for a new descriptor. Waiting for an empty fifo instead starves
  // a release for good while dec_tready is low part of the time.
  assign slot_free = ~(s6_valid & ~s6_park) & (fifo_count <= 5'(FIFO_DEPTH - 10));

  always_comb begin
    release_decision = '0;
    release_decision.handle = release_handle;
    release_decision.action = release_action;
    release_decision.engine = release_engine;
    {release_decision.way, release_decision.bucket, release_decision.bank} = release_index;
    {release_decision.closed, release_decision.full, release_decision.unvalidated, release_decision.installed, release_decision.hit} = release_flags;
    release_decision.released = 1'b1;
  end

  assign incoming_valid = (s6_valid & ~s6_park) | release_valid;
  assign incoming = (s6_valid & ~s6_park) ? s6_decision : release_decision;

  // decision fifo, bypassed when empty
  assign transfer = dec_tvalid & dec_tready;
  assign out_free = ~out_valid | transfer;
  assign fifo_empty = fifo_count == 5'd0;
  assign fifo_pop = ~fifo_empty & out_free;
  assign fifo_push = incoming_valid & (~fifo_empty | ~out_free);

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      fifo_read <= 4'd0;
      fifo_write <= 4'd0;
      fifo_count <= 5'd0;
      out_valid <= 1'b0;
    end else begin
      if (fifo_push) begin
        fifo_write <= fifo_write + 4'd1;
      end
      if (fifo_pop) begin
        fifo_read <= fifo_read + 4'd1;
      end
      fifo_count <= fifo_count + 5'(fifo_push) - 5'(fifo_pop);
      if (out_free) begin
        out_valid <= ~fifo_empty | incoming_valid;
      end
    end
  end

  // the slot at the write pointer is loaded in every cycle while the fifo has room, so that its enable
  // waits neither for the s6 park decision and the releases nor for dec_tready. It only counts as held
  // when the pointer moves.
  for (genvar k = 0; k < FIFO_DEPTH; k++) begin : g_entry
    assign entry_enable[k] = (fifo_write == 4'(k)) & (fifo_count != 5'(FIFO_DEPTH));

    slb_clock_gate u_entry_gate (
      .clk        (clk),
      .enable     (entry_enable[k]),
      .test_enable(scan_en),
      .gated_clk  (entry_clk[k])
    );

    always_ff @(posedge entry_clk[k]) begin
      fifo[k] <= incoming;
    end
  end

  // the output register stays on the free-running clock, since its load waits for dec_tready
  always_ff @(posedge clk) begin
    if (out_free) begin
      out_decision <= fifo_empty ? incoming : fifo[fifo_read];
    end
  end

  assign dec_tvalid = out_valid & port_rst_n;
  assign dec_tdata = {19'd0, out_decision};

  // credit rule and stalls
  assign ingress_allow = core_ready & hazard_credit_ok & queue_credit_ok & park_credit_ok & (fifo_count <= 5'(FIFO_DEPTH - 10)) & ~queue_starved & ~release_starved;

  // events, registered so that dec_tready does not reach the counters' adders
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      ev_decision <= 1'b0;
      ev_forward <= 1'b0;
      ev_synack <= 1'b0;
      ev_steer <= 1'b0;
      ev_drop <= 1'b0;
      ev_install <= 1'b0;
      ev_park <= 1'b0;
    end else begin
      ev_decision <= transfer;
      ev_forward <= transfer & (out_decision.action == ACTION_FORWARD);
      ev_synack <= transfer & (out_decision.action == ACTION_SYNACK);
      ev_steer <= transfer & (out_decision.action == ACTION_STEER);
      ev_drop <= transfer & (out_decision.action == ACTION_DROP);
      ev_install <= s6_valid & s6_decision.installed;
      ev_park <= park_valid;
    end
  end

  a_park_rule : assert property (@(posedge clk) disable iff (!core_rst_n)
    park |-> (decision.action == ACTION_FORWARD || decision.action == ACTION_STEER));
  a_fifo_overflow : assert property (@(posedge clk) disable iff (!core_rst_n) fifo_push |-> fifo_count < 5'(FIFO_DEPTH));
  a_release_slot : assert property (@(posedge clk) disable iff (!core_rst_n) release_valid |-> !(s6_valid && !s6_park) && fifo_count <= 5'(FIFO_DEPTH - 10));
  a_decision_layout : assert property (@(posedge clk) $bits(decision_t) == DEC_CLOSED + 1);

endmodule
