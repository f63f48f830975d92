module daetra_slb
  import slb_pkg::*;
#(
  parameter int PARK_DEPTH = 24
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,
  input  logic         desc_tvalid,
  output logic         desc_tready,
  input  logic [383:0] desc_tdata,
  output logic         dec_tvalid,
  input  logic         dec_tready,
  output logic [95:0]  dec_tdata,
  input  logic         pt_in_valid,
  input  logic         pt_in_last,
  input  logic [511:0] pt_in_data,
  input  logic [63:0]  pt_in_keep,
  input  logic [1:0]   pt_in_user,
  output logic         pt_out_valid,
  output logic         pt_out_last,
  output logic [511:0] pt_out_data,
  output logic [63:0]  pt_out_keep,
  output logic [1:0]   pt_out_user,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  input  logic [3:0]   apb_pstrb,
  input  logic [2:0]   apb_pprot,
  output logic         apb_pready,
  output logic         apb_pslverr,
  output logic [31:0]  apb_prdata,
  input  logic         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [15:0]  scan_out
);

  localparam int ENTRY_BITS = $clog2(PARK_DEPTH);

  // control
  logic                  core_rst_n;
  logic                  port_rst_n;
  logic                  cfg_enable;
  logic [4:0]            cfg_timeout;
  logic [4:0]            epoch;
  logic                  cmd_map_write;
  logic                  cmd_map_swap;
  logic                  cmd_key_stage;
  logic                  cmd_slot_advance;
  logic                  cmd_key_load;
  logic                  cmd_key_select;
  logic [7:0]            cmd_map_address;
  logic [127:0]          cmd_data;
  logic [4:0]            slot;
  logic                  key_armed;
  logic                  map_active;
  logic                  core_ready;
  logic                  ev_decision;
  logic                  ev_forward;
  logic                  ev_synack;
  logic                  ev_steer;
  logic                  ev_drop;
  logic                  ev_install;
  logic                  ev_park;

  // front pipeline
  logic                  ingress_allow;
  logic                  s0_valid;
  logic [383:0]          s0_desc;
  logic                  s2_valid;
  logic [2:0]            s2_bank;
  logic [7:0]            s2_bucket;
  logic [47:0]           s2_tag;
  logic [31:0]           s2_hazard_tag;
  logic [11:0]           s2_map_index;
  logic [15:0]           s2_handle;
  logic                  s2_syn;
  logic                  s2_ack;
  logic                  s2_fin;
  logic                  s2_rst;
  logic                  s2_tcp;
  logic [7:0]            s2_read_onehot;
  logic [31:0]           s5_cookie;
  logic                  s5_cookie_ok;
  logic [7:0]            s4_engine;

  // table, queue and compare
  logic [7:0]            bank_write;
  logic [4:0][7:0]       channel_bucket;
  logic [4:0][255:0]     channel_word;
  logic                  s4_valid;
  logic [2:0]            s4_bank;
  logic [7:0]            s4_bucket;
  logic [255:0]          s4_word;
  logic                  forward_hit;
  logic [255:0]          forward_word;
  logic [3:0]            write_slot;
  logic [15:0]           drained;
  logic                  queue_credit_ok;
  logic                  queue_starved;
  logic                  s5_valid;
  logic [2:0]            s5_bank;
  logic [7:0]            s5_bucket;
  logic [47:0]           s5_tag;
  logic                  s5_tcp;
  logic [4:0]            s3_epoch;
  logic [4:0]            s4_epoch;
  logic [4:0]            s5_epoch;
  logic                  hit_current;
  logic [255:0]          bucket_word;
  logic                  hit;
  logic [1:0]            hit_way;
  logic                  victim_found;
  logic [1:0]            victim_way;
  logic                  all_usable;

  // s6 results
  logic                  write_valid;
  logic [255:0]          write_word;
  logic [3:0]            write_way;
  logic                  write_live;
  logic                  allocate;
  logic                  park;
  logic                  hazard_match;
  logic [ENTRY_BITS-1:0] hazard_entry;
  logic                  hazard_credit_ok;

  // park ring
  logic                  park_valid;
  logic [15:0]           park_handle;
  logic [1:0]            park_action;
  logic [7:0]            park_engine;
  logic [4:0]            park_flags;
  logic [12:0]           park_index;
  logic [ENTRY_BITS-1:0] park_entry;
  logic                  slot_free;
  logic                  head_written;
  logic [ENTRY_BITS-1:0] head_entry;
  logic                  release_valid;
  logic [15:0]           release_handle;
  logic [1:0]            release_action;
  logic [7:0]            release_engine;
  logic [4:0]            release_flags;
  logic [12:0]           release_index;
  logic                  park_credit_ok;
  logic                  release_starved;

  assign scan_out = 16'd0;

  slb_control u_control (
    .clk             (clk),
    .rst_n           (rst_n),
    .pclk            (pclk),
    .presetn         (presetn),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_pstrb       (apb_pstrb),
    .apb_pprot       (apb_pprot),
    .apb_pready      (apb_pready),
    .apb_prdata      (apb_prdata),
    .apb_pslverr     (apb_pslverr),
    .core_rst_n      (core_rst_n),
    .port_rst_n      (port_rst_n),
    .cfg_enable      (cfg_enable),
    .cfg_timeout     (cfg_timeout),
    .epoch           (epoch),
    .cmd_map_write   (cmd_map_write),
    .cmd_map_swap    (cmd_map_swap),
    .cmd_key_stage   (cmd_key_stage),
    .cmd_slot_advance(cmd_slot_advance),
    .cmd_key_load    (cmd_key_load),
    .cmd_key_select  (cmd_key_select),
    .cmd_map_address (cmd_map_address),
    .cmd_data        (cmd_data),
    .slot            (slot),
    .key_armed       (key_armed),
    .map_active      (map_active),
    .core_ready      (core_ready),
    .ev_accept       (s0_valid),
    .ev_decision     (ev_decision),
    .ev_forward      (ev_forward),
    .ev_synack       (ev_synack),
    .ev_steer        (ev_steer),
    .ev_drop         (ev_drop),
    .ev_install      (ev_install),
    .ev_park         (ev_park),
    .scan_en         (scan_en)
  );

  slb_ingress u_ingress (
    .clk          (clk),
    .core_rst_n   (core_rst_n),
    .port_rst_n   (port_rst_n),
    .desc_tvalid  (desc_tvalid),
    .desc_tdata   (desc_tdata),
    .desc_tready  (desc_tready),
    .ingress_allow(ingress_allow),
    .cfg_enable   (cfg_enable),
    .s0_valid     (s0_valid),
    .s0_desc      (s0_desc)
  );

  slb_flow_hash u_hash (
    .clk          (clk),
    .core_rst_n   (core_rst_n),
    .s0_valid     (s0_valid),
    .s0_desc      (s0_desc),
    .s2_valid     (s2_valid),
    .s2_bank      (s2_bank),
    .s2_bucket    (s2_bucket),
    .s2_tag       (s2_tag),
    .s2_hazard_tag(s2_hazard_tag),
    .s2_map_index (s2_map_index),
    .s2_handle    (s2_handle),
    .s2_syn       (s2_syn),
    .s2_ack       (s2_ack),
    .s2_fin       (s2_fin),
    .s2_rst       (s2_rst),
    .s2_tcp       (s2_tcp),
    .s2_read_onehot(s2_read_onehot)
  );

  slb_cookie u_cookie (
    .clk             (clk),
    .core_rst_n      (core_rst_n),
    .s0_valid        (s0_valid),
    .s0_desc         (s0_desc),
    .cmd_slot_advance(cmd_slot_advance),
    .cmd_key_stage   (cmd_key_stage),
    .cmd_key_load    (cmd_key_load),
    .cmd_key_select  (cmd_key_select),
    .cmd_data        (cmd_data),
    .s5_cookie       (s5_cookie),
    .s5_cookie_ok    (s5_cookie_ok),
    .slot            (slot),
    .key_armed       (key_armed),
    .scan_en         (scan_en)
  );

  slb_map u_map (
    .clk            (clk),
    .core_rst_n     (core_rst_n),
    .s2_valid       (s2_valid),
    .s2_map_index   (s2_map_index),
    .cmd_map_write  (cmd_map_write),
    .cmd_map_address(cmd_map_address),
    .cmd_data       (cmd_data),
    .cmd_map_swap   (cmd_map_swap),
    .s4_engine      (s4_engine),
    .map_active     (map_active)
  );

  slb_table u_table (
    .clk           (clk),
    .core_rst_n    (core_rst_n),
    .s2_valid      (s2_valid),
    .s2_read_onehot(s2_read_onehot),
    .s2_bank       (s2_bank),
    .s2_bucket     (s2_bucket),
    .bank_write    (bank_write),
    .channel_bucket(channel_bucket),
    .channel_word  (channel_word),
    .s4_valid      (s4_valid),
    .s4_bank       (s4_bank),
    .s4_bucket     (s4_bucket),
    .s4_word       (s4_word),
    .core_ready    (core_ready)
  );

  slb_install u_install (
    .clk           (clk),
    .core_rst_n    (core_rst_n),
    .s2_read_onehot(s2_read_onehot),
    .s4_bank       (s4_bank),
    .s4_bucket     (s4_bucket),
    .s5_valid      (s5_valid),
    .s5_tcp        (s5_tcp),
    .s5_bank       (s5_bank),
    .s5_bucket     (s5_bucket),
    .write_valid   (write_valid),
    .write_word    (write_word),
    .write_slot    (write_slot),
    .forward_hit   (forward_hit),
    .forward_word  (forward_word),
    .bank_write    (bank_write),
    .channel_bucket(channel_bucket),
    .channel_word  (channel_word),
    .drained       (drained),
    .credit_ok     (queue_credit_ok),
    .starved       (queue_starved),
    .scan_en       (scan_en)
  );

  slb_compare u_compare (
    .clk          (clk),
    .core_rst_n   (core_rst_n),
    .s2_tag       (s2_tag),
    .s4_valid     (s4_valid),
    .s4_bank      (s4_bank),
    .s4_bucket    (s4_bucket),
    .s4_word      (s4_word),
    .forward_hit  (forward_hit),
    .forward_word (forward_word),
    .s3_epoch     (s3_epoch),
    .s4_epoch     (s4_epoch),
    .s5_epoch     (s5_epoch),
    .cfg_timeout  (cfg_timeout),
    .write_valid  (write_valid),
    .write_word   (write_word),
    .write_way    (write_way),
    .write_live   (write_live),
    .s5_tcp       (s5_tcp),
    .s5_valid     (s5_valid),
    .s5_bank      (s5_bank),
    .s5_bucket    (s5_bucket),
    .s5_tag       (s5_tag),
    .bucket_word  (bucket_word),
    .hit          (hit),
    .hit_way      (hit_way),
    .hit_current  (hit_current),
    .victim_found (victim_found),
    .victim_way   (victim_way),
    .all_usable   (all_usable)
  );

  slb_hazard #(
    .PARK_DEPTH(PARK_DEPTH)
  ) u_hazard (
    .clk          (clk),
    .core_rst_n   (core_rst_n),
    .s2_hazard_tag(s2_hazard_tag),
    .allocate     (allocate),
    .park         (park),
    .write_slot   (write_slot),
    .drained      (drained),
    .head_entry   (head_entry),
    .release_valid(release_valid),
    .match        (hazard_match),
    .match_entry  (hazard_entry),
    .head_written (head_written),
    .credit_ok    (hazard_credit_ok),
    .scan_en      (scan_en)
  );

  slb_decision #(
    .PARK_DEPTH(PARK_DEPTH)
  ) u_decision (
    .clk             (clk),
    .core_rst_n      (core_rst_n),
    .port_rst_n      (port_rst_n),
    .s2_handle       (s2_handle),
    .s2_syn          (s2_syn),
    .s2_ack          (s2_ack),
    .s2_fin          (s2_fin),
    .s2_rst          (s2_rst),
    .s2_tcp          (s2_tcp),
    .epoch           (epoch),
    .s4_engine       (s4_engine),
    .s5_cookie       (s5_cookie),
    .s5_cookie_ok    (s5_cookie_ok),
    .s5_valid        (s5_valid),
    .s5_bank         (s5_bank),
    .s5_bucket       (s5_bucket),
    .s5_tag          (s5_tag),
    .bucket_word     (bucket_word),
    .hit             (hit),
    .hit_way         (hit_way),
    .hit_current     (hit_current),
    .victim_found    (victim_found),
    .victim_way      (victim_way),
    .all_usable      (all_usable),
    .hazard_match    (hazard_match),
    .hazard_entry    (hazard_entry),
    .s5_tcp          (s5_tcp),
    .s3_epoch        (s3_epoch),
    .s4_epoch        (s4_epoch),
    .s5_epoch        (s5_epoch),
    .write_valid     (write_valid),
    .write_word      (write_word),
    .write_way       (write_way),
    .write_live      (write_live),
    .allocate        (allocate),
    .park            (park),
    .park_valid      (park_valid),
    .park_handle     (park_handle),
    .park_action     (park_action),
    .park_engine     (park_engine),
    .park_flags      (park_flags),
    .park_index      (park_index),
    .park_entry      (park_entry),
    .slot_free       (slot_free),
    .release_valid   (release_valid),
    .release_handle  (release_handle),
    .release_action  (release_action),
    .release_engine  (release_engine),
    .release_flags   (release_flags),
    .release_index   (release_index),
    .core_ready      (core_ready),
    .hazard_credit_ok(hazard_credit_ok),
    .queue_credit_ok (queue_credit_ok),
    .park_credit_ok  (park_credit_ok),
    .queue_starved   (queue_starved),
    .release_starved (release_starved),
    .ingress_allow   (ingress_allow),
    .dec_tready      (dec_tready),
    .dec_tvalid      (dec_tvalid),
    .dec_tdata       (dec_tdata),
    .ev_decision     (ev_decision),
    .ev_forward      (ev_forward),
    .ev_synack       (ev_synack),
    .ev_steer        (ev_steer),
    .ev_drop         (ev_drop),
    .ev_install      (ev_install),
    .ev_park         (ev_park),
    .scan_en         (scan_en)
  );

  slb_park #(
    .PARK_DEPTH(PARK_DEPTH)
  ) u_park (
    .clk           (clk),
    .core_rst_n    (core_rst_n),
    .park_valid    (park_valid),
    .park_handle   (park_handle),
    .park_action   (park_action),
    .park_engine   (park_engine),
    .park_flags    (park_flags),
    .park_index    (park_index),
    .park_entry    (park_entry),
    .slot_free     (slot_free),
    .head_written  (head_written),
    .head_entry    (head_entry),
    .release_valid (release_valid),
    .release_handle(release_handle),
    .release_action(release_action),
    .release_engine(release_engine),
    .release_flags (release_flags),
    .release_index (release_index),
    .credit_ok     (park_credit_ok),
    .starved       (release_starved),
    .scan_en       (scan_en)
  );

  slb_passthrough u_passthrough (
    .clk         (clk),
    .core_rst_n  (core_rst_n),
    .port_rst_n  (port_rst_n),
    .pt_in_valid (pt_in_valid),
    .pt_in_data  (pt_in_data),
    .pt_in_keep  (pt_in_keep),
    .pt_in_last  (pt_in_last),
    .pt_in_user  (pt_in_user),
    .pt_out_valid(pt_out_valid),
    .pt_out_data (pt_out_data),
    .pt_out_keep (pt_out_keep),
    .pt_out_last (pt_out_last),
    .pt_out_user (pt_out_user)
  );

endmodule
