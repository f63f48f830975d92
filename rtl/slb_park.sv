module slb_park #(
  parameter int PARK_DEPTH = 32,
  localparam int ENTRY_BITS = $clog2(PARK_DEPTH)
) (
  input  logic                  clk,
  input  logic                  core_rst_n,
  input  logic                  park_valid,
  input  logic [15:0]           park_handle,
  input  logic [1:0]            park_action,
  input  logic [7:0]            park_engine,
  input  logic [4:0]            park_flags,
  input  logic [12:0]           park_index,
  input  logic [ENTRY_BITS-1:0] park_entry,
  input  logic                  slot_free,
  input  logic                  head_written,
  output logic [ENTRY_BITS-1:0] head_entry,
  output logic                  release_valid,
  output logic [15:0]           release_handle,
  output logic [1:0]            release_action,
  output logic [7:0]            release_engine,
  output logic [4:0]            release_flags,
  output logic [12:0]           release_index,
  output logic                  credit_ok,
  output logic                  starved,
  input  logic                  scan_en
);

  localparam int RECORDS = 64;
  localparam int AHEAD = 4;

  // flags are {closed, full, unvalidated, installed, hit}; the macro holds installed and hit
  logic [6:0]                         tail;
  logic [6:0]                         head;
  logic [6:0]                         read_pointer;
  logic [6:0]                         occupancy;
  // each record's element is driven on its own gated clock
  // verilator lint_off MULTIDRIVEN
  logic [RECORDS-1:0][12:0]           side_index;
  logic [RECORDS-1:0][ENTRY_BITS-1:0] side_entry;
  logic [RECORDS-1:0][2:0]            side_flags;
  logic [AHEAD-1:0][27:0]             ahead_record;
  logic [AHEAD-1:0][12:0]             ahead_index;
  logic [AHEAD-1:0][2:0]              ahead_flags;
  logic [AHEAD-1:0][5:0]              ahead_position;
  // verilator lint_on MULTIDRIVEN
  logic [RECORDS-1:0]                 side_enable;
  logic [RECORDS-1:0]                 side_clk;
  logic                               ahead_load;
  logic [AHEAD-1:0]                   ahead_enable;
  logic [AHEAD-1:0]                   ahead_clk;
  logic                               store_ce;
  logic                               store_we;
  logic [5:0]                         store_addr;
  logic [27:0]                        store_wdata;
  logic [27:0]                        store_rdata;
  logic                               read_issue;
  logic                               ahead_room;
  logic                               bypass;
  logic                               in_flight;
  logic [5:0]                         in_flight_position;
  logic [2:0]                         ahead_count;
  logic [1:0]                         ahead_head;
  logic [1:0]                         ahead_tail;
  logic                               releasable;
  logic                               waiting;
  logic [4:0]                         release_wait;

  // store port: parks first, then read-ahead. a park that finds every older record already read
  // ahead also goes straight into the read-ahead records
  assign ahead_room = (3'(in_flight) + ahead_count - 3'(release_valid)) < 3'(AHEAD);
  assign bypass = park_valid & (read_pointer == tail) & ~in_flight & ahead_room;
  assign read_issue = ~park_valid & (read_pointer != tail) & ahead_room;
  assign store_ce = park_valid | read_issue;
  assign store_we = park_valid;
  assign store_addr = park_valid ? tail[5:0] : read_pointer[5:0];
  assign store_wdata = {park_handle, park_action, park_engine, park_flags[1:0]};

  slb_sram_park u_store (
    .clk  (clk),
    .ce   (store_ce),
    .we   (store_we),
    .addr (store_addr),
    .wdata(store_wdata),
    .rdata(store_rdata)
  );

  // side registers by ring position, one gate a record
  for (genvar k = 0; k < RECORDS; k++) begin : g_side
    assign side_enable[k] = park_valid & (tail[5:0] == 6'(k));

    slb_clock_gate u_side_gate (
      .clk        (clk),
      .enable     (side_enable[k]),
      .test_enable(scan_en),
      .gated_clk  (side_clk[k])
    );

    always_ff @(posedge side_clk[k]) begin
      side_index[k] <= park_index;
      side_entry[k] <= park_entry;
      side_flags[k] <= park_flags[4:2];
    end
  end

  // read-ahead records, one gate a record
  assign ahead_load = in_flight | bypass;

  for (genvar k = 0; k < AHEAD; k++) begin : g_ahead
    assign ahead_enable[k] = ahead_load & (ahead_tail == 2'(k));

    slb_clock_gate u_ahead_gate (
      .clk        (clk),
      .enable     (ahead_enable[k]),
      .test_enable(scan_en),
      .gated_clk  (ahead_clk[k])
    );

    always_ff @(posedge ahead_clk[k]) begin
      if (in_flight) begin
        ahead_record[k] <= store_rdata;
        ahead_index[k] <= side_index[in_flight_position];
        ahead_flags[k] <= side_flags[in_flight_position];
        ahead_position[k] <= in_flight_position;
      end else begin
        ahead_record[k] <= store_wdata;
        ahead_index[k] <= park_index;
        ahead_flags[k] <= park_flags[4:2];
        ahead_position[k] <= tail[5:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    in_flight_position <= read_pointer[5:0];
  end

  // release of the oldest record; its hazard entry is known from the side registers before it is read
  assign head_entry = side_entry[head[5:0]];
  assign releasable = (ahead_count != 3'd0) & head_written;
  assign waiting = (occupancy != 7'd0) & head_written;
  assign release_valid = releasable & slot_free;
  assign {release_handle, release_action, release_engine} = ahead_record[ahead_head][27:2];
  assign release_flags = {ahead_flags[ahead_head], ahead_record[ahead_head][1:0]};
  assign release_index = ahead_index[ahead_head];

  // pointers
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      tail <= 7'd0;
      head <= 7'd0;
      read_pointer <= 7'd0;
      in_flight <= 1'b0;
      ahead_count <= 3'd0;
      ahead_head <= 2'd0;
      ahead_tail <= 2'd0;
      release_wait <= 5'd0;
    end else begin
      if (park_valid) begin
        tail <= tail + 7'd1;
      end
      if (read_issue || bypass) begin
        read_pointer <= read_pointer + 7'd1;
      end
      in_flight <= read_issue;
      if (in_flight || bypass) begin
        ahead_tail <= ahead_tail + 2'd1;
      end
      if (release_valid) begin
        ahead_head <= ahead_head + 2'd1;
        head <= head + 7'd1;
      end
      ahead_count <= ahead_count + 3'(in_flight | bypass) - 3'(release_valid);
      if (waiting && !release_valid) begin
        if (release_wait != 5'd31) begin
          release_wait <= release_wait + 5'd1;
        end
      end else begin
        release_wait <= 5'd0;
      end
    end
  end

  // stall and credit
  // after 16 cycles one stall cycle makes a free cycle at s6 and frees the store port when parks in every
  // cycle keep the oldest record from being read. If that cycle was taken by a fifo backlog, the stall holds
  // from 32 cycles until the release leaves.
  assign starved = waiting & ~release_valid & ((release_wait == 5'd15) | (release_wait == 5'd31));
  assign occupancy = tail - head;
  assign credit_ok = occupancy <= 7'(RECORDS - 10);

  a_no_overflow : assert property (@(posedge clk) disable iff (!core_rst_n) park_valid |-> occupancy < 7'(RECORDS));
  a_ahead_bound : assert property (@(posedge clk) disable iff (!core_rst_n) ahead_count <= 3'(AHEAD));
  a_ring_order : assert property (@(posedge clk) disable iff (!core_rst_n)
    release_valid |-> ahead_position[ahead_head] == head[5:0]);
  a_read_behind_tail : assert property (@(posedge clk) disable iff (!core_rst_n)
    7'(read_pointer - head) <= occupancy);

endmodule
