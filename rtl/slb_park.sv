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
  output logic                  starved
);

  localparam int RECORDS = 64;
  localparam int AHEAD = 4;

  // flags are {closed, full, unvalidated, installed, hit}; the macro holds installed and hit
  logic [6:0]                         tail;
  logic [6:0]                         head;
  logic [6:0]                         read_pointer;
  logic [6:0]                         occupancy;
  logic [RECORDS-1:0][12:0]           side_index;
  logic [RECORDS-1:0][ENTRY_BITS-1:0] side_entry;
  logic [RECORDS-1:0][2:0]            side_flags;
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
  logic [AHEAD-1:0][27:0]             ahead_record;
  logic [AHEAD-1:0][12:0]             ahead_index;
  logic [AHEAD-1:0][2:0]              ahead_flags;
  logic [AHEAD-1:0][5:0]              ahead_position;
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

  // side registers by ring position
  always_ff @(posedge clk) begin
    if (park_valid) begin
      side_index[tail[5:0]] <= park_index;
      side_entry[tail[5:0]] <= park_entry;
      side_flags[tail[5:0]] <= park_flags[4:2];
    end
  end

  // read-ahead records
  always_ff @(posedge clk) begin
    if (in_flight) begin
      ahead_record[ahead_tail] <= store_rdata;
      ahead_index[ahead_tail] <= side_index[in_flight_position];
      ahead_flags[ahead_tail] <= side_flags[in_flight_position];
      ahead_position[ahead_tail] <= in_flight_position;
    end else if (bypass) begin
      ahead_record[ahead_tail] <= store_wdata;
      ahead_index[ahead_tail] <= park_index;
      ahead_flags[ahead_tail] <= park_flags[4:2];
      ahead_position[ahead_tail] <= tail[5:0];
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
