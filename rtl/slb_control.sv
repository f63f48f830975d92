module slb_control
  import slb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,

  // apb completer
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  input  logic [3:0]   apb_pstrb,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [2:0]   apb_pprot,
  // verilator lint_on UNUSEDSIGNAL
  output logic         apb_pready,
  output logic [31:0]  apb_prdata,
  output logic         apb_pslverr,

  // core configuration and commands
  output logic         core_rst_n,
  output logic         port_rst_n,
  output logic         cfg_enable,
  output logic [4:0]   cfg_timeout,
  output logic [4:0]   epoch,
  output logic         cmd_map_write,
  output logic         cmd_map_swap,
  output logic         cmd_key_stage,
  output logic         cmd_slot_advance,
  output logic         cmd_key_load,
  output logic         cmd_key_select,
  output logic [7:0]   cmd_map_address,
  output logic [127:0] cmd_data,

  // core state
  input  logic [4:0]   slot,
  input  logic         key_armed,
  input  logic         map_active,
  input  logic         core_ready,

  // events
  input  logic         ev_accept,
  input  logic         ev_decision,
  input  logic         ev_forward,
  input  logic         ev_synack,
  input  logic         ev_steer,
  input  logic         ev_drop,
  input  logic         ev_install,
  input  logic         ev_park,

  // clock gates in shift
  input  logic         scan_en
);

  // resets
  logic apb_rst_n;
  logic core_up_async;
  logic core_up_in_apb;
  logic apb_up_in_core;
  logic core_up_async_in_core;
  logic apb_released_in_core;
  logic apb_cross_rst_n;
  logic core_cross_rst_n;

  slb_reset_sync u_core_reset (
    .clk   (clk),
    .arst_n(rst_n),
    .rst_n (core_rst_n)
  );

  // own copy for the port gates, so that they stay off the core reset tree
  slb_reset_sync u_port_reset (
    .clk   (clk),
    .arst_n(rst_n),
    .rst_n (port_rst_n)
  );

  slb_reset_sync u_apb_reset (
    .clk   (pclk),
    .arst_n(presetn),
    .rst_n (apb_rst_n)
  );

  // rst_n has a reset synchronizer of its own on pclk, so that a core reset of any length is held
  // in the apb domain until two pclk edges after its release. its output falls with rst_n
  // without a clock, so the apb registers read it through core_up_in_apb, which they all sample
  // at the same edge.
  slb_reset_sync u_core_reset_to_apb (
    .clk   (pclk),
    .arst_n(rst_n),
    .rst_n (core_up_async)
  );

  always_ff @(posedge pclk) begin
    core_up_in_apb <= core_up_async;
  end

  slb_sync u_apb_reset_to_core (
    .clk(clk),
    .d  (apb_rst_n),
    .q  (apb_up_in_core)
  );

  // the core half stays in reset from the fall of rst_n until the apb half has been released:
  // core_rst_n covers the reset itself, core_up_async the time until the apb side has seen it,
  // and core_up_in_apb the apb half's own reset
  slb_sync u_core_up_to_core (
    .clk(clk),
    .d  (core_up_async),
    .q  (core_up_async_in_core)
  );

  slb_sync u_apb_release_to_core (
    .clk(clk),
    .d  (core_up_in_apb),
    .q  (apb_released_in_core)
  );

  // the crossing registers of each side are reset by either reset. the core half is released only
  // after the apb half, so that it never takes a request toggle left from before a core reset.
  assign apb_cross_rst_n = apb_rst_n & core_up_in_apb;
  assign core_cross_rst_n = core_rst_n & apb_up_in_core & core_up_async_in_core & apb_released_in_core;

  // apb registers
  logic                     control_enable;
  logic [4:0]               control_timeout;
  logic [3:0][31:0]         data;
  logic [11:0]              time_value;
  logic [COUNTERS-1:0][31:0] count_value;
  logic                     busy;
  logic                     aborted;
  logic                     ready_value;
  logic [3:0]               request_opcode;
  logic [7:0]               request_address;
  logic                     request_select;
  logic                     request_toggle;
  logic                     ack_sync;
  logic                     complete;
  logic                     pready_q;

  // core registers
  logic                      request_sync;
  logic                      request_late;
  logic                      request_seen;
  logic                      new_request;
  logic                      command_valid;
  logic [3:0]                command_opcode;
  logic                      command_enable;
  logic [4:0]                command_timeout;
  logic                      executed;
  logic                      ack_toggle;
  logic [11:0]               time_hold;
  logic                      ready_hold;
  logic [COUNTERS-1:0][31:0] count_hold;
  // each counter is driven on its own gated clock
  // verilator lint_off MULTIDRIVEN
  logic [COUNTERS-1:0][31:0] counter;
  // verilator lint_on MULTIDRIVEN
  logic [COUNTERS-1:0]       event_pulse;
  logic                      cmd_epoch_advance;
  logic                      cmd_snapshot;
  logic                      cmd_control;
  logic                      command_clk;
  logic                      snapshot_clk;
  logic                      status_clk;
  logic                      count_value_enable;
  logic                      count_value_clk;

  // apb access decode
  logic        access;
  logic        aligned;
  logic [9:0]  word_address;
  logic [3:0]  written_opcode;
  logic [7:0]  written_address;
  logic        written_select;
  logic        written_enable;
  logic [4:0]  written_timeout;
  logic [31:0] control_value;
  logic [31:0] status_value;
  logic        core_in_reset;
  logic        is_id;
  logic        is_status;
  logic        is_control;
  logic        is_command;
  logic        is_data;
  logic        is_time;
  logic        is_count;
  logic        mapped;
  logic        opcode_known;
  logic        command_refused;
  logic        data_refused;
  logic        write_error;
  logic [31:0] write_mask;
  logic [31:0] written_value;
  logic        write_command;
  logic        write_control;
  logic        write_data;
  logic [1:0]  write_word;
  logic [31:0] write_value;
  logic        start_command;
  logic        start_control;
  logic [31:0] read_value;
  logic        access_error;

  assign access = apb_psel & apb_penable & ~pready_q;
  assign aligned = apb_paddr[1:0] == 2'b00;
  assign word_address = apb_paddr[11:2];
  assign core_in_reset = ~core_up_in_apb;

  assign is_id = aligned & (word_address == REG_ID[11:2]);
  assign is_status = aligned & (word_address == REG_STATUS[11:2]);
  assign is_control = aligned & (word_address == REG_CONTROL[11:2]);
  assign is_command = aligned & (word_address == REG_COMMAND[11:2]);
  assign is_data = aligned & (word_address[9:2] == REG_DATA0[11:4]);
  assign is_time = aligned & (word_address == REG_TIME[11:2]);
  assign is_count = aligned & (word_address[9:3] == REG_COUNT0[11:5]);
  assign mapped = is_id | is_status | is_control | is_command | is_data | is_time | is_count;

  // unwritten bytes of a command read as zero, and of CONTROL and DATA keep their value
  for (genvar b = 0; b < 4; b++) begin : g_strobe
    assign write_mask[8 * b +: 8] = {8{apb_pstrb[b]}};
  end

  assign written_opcode = apb_pstrb[0] ? apb_pwdata[3:0] : 4'd0;
  assign written_address = apb_pstrb[1] ? apb_pwdata[15:8] : 8'd0;
  assign written_select = apb_pstrb[2] & apb_pwdata[16];
  assign written_enable = apb_pstrb[0] ? apb_pwdata[0] : control_enable;
  assign written_timeout = apb_pstrb[1] ? apb_pwdata[12:8] : control_timeout;
  assign control_value = {19'd0, control_timeout, 7'd0, control_enable};
  always_comb begin
    written_value = (apb_pwdata & write_mask) | (data[word_address[1:0]] & ~write_mask);
    if (is_command) begin
      written_value = {15'd0, written_select, written_address, 4'd0, written_opcode};
    end
    if (is_control) begin
      written_value = {19'd0, written_timeout, 7'd0, written_enable};
    end
  end

  assign opcode_known = (written_opcode >= OP_MAP_WRITE) & (written_opcode <= OP_KEY_LOAD);
  assign command_refused = busy | core_in_reset;
  assign data_refused = busy;

  always_comb begin
    write_error = 1'b0;
    if (is_command) begin
      write_error = command_refused | ~opcode_known;
    end else if (is_control) begin
      write_error = command_refused;
    end else if (is_data) begin
      write_error = data_refused;
    end
  end

  assign access_error = ~mapped | (apb_pwrite & write_error);
  assign start_command = write_command;
  assign start_control = write_control;
  assign status_value = {28'd0, core_in_reset, aborted, ready_value, busy};

  always_comb begin
    read_value = '0;
    if (is_id) begin
      read_value = ID_VALUE;
    end
    if (is_status) begin
      read_value = status_value;
    end
    if (is_control) begin
      read_value = control_value;
    end
    if (is_data) begin
      read_value = data[word_address[1:0]];
    end
    if (is_time) begin
      read_value = {14'd0, time_value[11:10], 3'd0, time_value[9:5], 3'd0, time_value[4:0]};
    end
    if (is_count) begin
      read_value = count_value[word_address[2:0]];
    end
  end

  // apb response, one wait state
  // the response and the write are decided in the first access cycle, and the write takes effect
  // as the transfer completes. pready_q and the write flags load even while the reset synchronizer
  // still holds the registers, so an access that starts right after presetn is released keeps its
  // one wait state. the output gate holds pready low in reset.
  always_ff @(posedge pclk) begin
    pready_q <= access;
    write_command <= access & apb_pwrite & is_command & ~access_error;
    write_control <= access & apb_pwrite & is_control & ~access_error;
    write_data <= access & apb_pwrite & is_data & ~access_error;
    if (access) begin
      apb_pslverr <= access_error;
      apb_prdata <= apb_pwrite ? 32'd0 : read_value;
      write_word <= word_address[1:0];
      write_value <= written_value;
    end else if (!apb_rst_n) begin
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
    end
  end

  assign apb_pready = pready_q & apb_rst_n;

  // apb writes
  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      control_enable <= 1'b0;
      control_timeout <= '0;
      data <= '0;
      request_opcode <= '0;
      request_address <= '0;
      request_select <= 1'b0;
    end else begin
      if (start_control) begin
        control_enable <= write_value[0];
        control_timeout <= write_value[12:8];
        request_opcode <= OP_CONTROL;
      end
      if (start_command) begin
        request_opcode <= write_value[3:0];
        request_address <= write_value[15:8];
        request_select <= write_value[16];
      end
      if (write_data) begin
        data[write_word] <= write_value;
      end
    end
  end

  // request toggle and completion
  slb_sync u_ack_sync (
    .clk(pclk),
    .d  (ack_toggle),
    .q  (ack_sync)
  );

  // a core reset clears busy at the next pclk edge, before the toggle that the reset itself
  // causes can pass u_ack_sync and look like a completion
  assign complete = busy & (ack_sync == request_toggle);

  always_ff @(posedge pclk) begin
    if (!apb_cross_rst_n) begin
      request_toggle <= 1'b0;
      busy <= 1'b0;
      ready_value <= 1'b0;
    end else begin
      if (start_command | start_control) begin
        request_toggle <= ~request_toggle;
        busy <= 1'b1;
      end else if (complete) begin
        busy <= 1'b0;
        ready_value <= ready_hold;
      end
    end
  end

  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      aborted <= 1'b0;
    end else if (busy & core_in_reset) begin
      aborted <= 1'b1;
    end else if (start_command | start_control) begin
      aborted <= core_in_reset;
    end
  end

  // read registers taken from the held bank; the counters on a gate that is open in reset
  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      time_value <= '0;
    end else if (complete & apb_cross_rst_n) begin
      time_value <= time_hold;
    end
  end

  assign count_value_enable = ~apb_rst_n | (complete & apb_cross_rst_n & (request_opcode == OP_SNAPSHOT));

  slb_clock_gate u_count_value_gate (
    .clk        (pclk),
    .enable     (count_value_enable),
    .test_enable(scan_en),
    .gated_clk  (count_value_clk)
  );

  always_ff @(posedge count_value_clk) begin
    if (!apb_rst_n) begin
      count_value <= '0;
    end else begin
      count_value <= count_hold;
    end
  end

  // core side of the request
  slb_sync u_request_sync (
    .clk(clk),
    .d  (request_toggle),
    .q  (request_sync)
  );

  // request_late makes the request one register longer than the crossing of presetn, so a presetn
  // reaches the core before the toggle that it clears
  assign new_request = request_late ^ request_seen;

  always_ff @(posedge clk) begin
    if (!core_cross_rst_n) begin
      request_late <= 1'b0;
      request_seen <= 1'b0;
      command_valid <= 1'b0;
      executed <= 1'b0;
      ack_toggle <= 1'b0;
    end else begin
      request_late <= request_sync;
      request_seen <= request_late;
      command_valid <= new_request;
      executed <= command_valid;
      if (executed) begin
        ack_toggle <= request_seen;
      end
    end
  end

  // command data is held by the apb side until the acknowledgment, so it is taken on the request
  slb_clock_gate u_command_gate (
    .clk        (clk),
    .enable     (new_request),
    .test_enable(scan_en),
    .gated_clk  (command_clk)
  );

  always_ff @(posedge command_clk) begin
    command_opcode <= request_opcode;
    cmd_map_address <= request_address;
    cmd_key_select <= request_select;
    cmd_data <= data;
    command_enable <= control_enable;
    command_timeout <= control_timeout;
  end

  assign cmd_map_write = command_valid & (command_opcode == OP_MAP_WRITE);
  assign cmd_map_swap = command_valid & (command_opcode == OP_MAP_SWAP);
  assign cmd_key_stage = command_valid & (command_opcode == OP_KEY_STAGE);
  assign cmd_slot_advance = command_valid & (command_opcode == OP_SLOT_ADVANCE);
  assign cmd_epoch_advance = command_valid & (command_opcode == OP_EPOCH_ADVANCE);
  assign cmd_snapshot = command_valid & (command_opcode == OP_SNAPSHOT);
  assign cmd_key_load = command_valid & (command_opcode == OP_KEY_LOAD);
  assign cmd_control = command_valid & (command_opcode == OP_CONTROL);

  // core configuration
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      cfg_enable <= 1'b0;
      cfg_timeout <= '0;
      epoch <= '0;
    end else begin
      if (cmd_control) begin
        cfg_enable <= command_enable;
        cfg_timeout <= command_timeout;
      end
      if (cmd_epoch_advance) begin
        epoch <= epoch + 5'd1;
      end
    end
  end

  // event counters
  assign event_pulse = {ev_park, ev_install, ev_drop, ev_steer, ev_synack, ev_forward, ev_decision, ev_accept};

  // one gate a counter, open on its event and in reset
  for (genvar k = 0; k < COUNTERS; k++) begin : g_counter
    logic counter_enable;
    logic counter_clk;

    assign counter_enable = ~core_rst_n | event_pulse[k];

    slb_clock_gate u_counter_gate (
      .clk        (clk),
      .enable     (counter_enable),
      .test_enable(scan_en),
      .gated_clk  (counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      if (!core_rst_n) begin
        counter[k] <= '0;
      end else begin
        counter[k] <= counter[k] + 32'd1;
      end
    end
  end

  // held bank returned with the acknowledgment
  slb_clock_gate u_snapshot_gate (
    .clk        (clk),
    .enable     (cmd_snapshot),
    .test_enable(scan_en),
    .gated_clk  (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    count_hold <= counter;
  end

  slb_clock_gate u_status_gate (
    .clk        (clk),
    .enable     (executed),
    .test_enable(scan_en),
    .gated_clk  (status_clk)
  );

  always_ff @(posedge status_clk) begin
    time_hold <= {key_armed, map_active, epoch, slot};
    ready_hold <= core_ready;
  end

endmodule
