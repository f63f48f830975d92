module slb_cookie
  import slb_pkg::*;
(
  input  logic                  clk,
  input  logic                  core_rst_n,
  // the pipeline runs every cycle, so s0_valid is not needed
  // verilator lint_off UNUSEDSIGNAL
  input  logic                  s0_valid,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [DESC_WIDTH-1:0] s0_desc,
  input  logic                  cmd_slot_advance,
  input  logic                  cmd_key_stage,
  input  logic                  cmd_key_load,
  input  logic                  cmd_key_select,
  input  logic [127:0]          cmd_data,
  output logic [31:0]           s5_cookie,
  output logic                  s5_cookie_ok,
  output logic [4:0]            slot,
  output logic                  key_armed,
  input  logic                  scan_en
);

  // each key is driven on its own gated clock
  // verilator lint_off MULTIDRIVEN
  logic [1:0][127:0] key;
  // verilator lint_on MULTIDRIVEN
  logic [127:0]      staged_key;
  logic              staged_clk;
  logic [4:0]        next_slot;

  // descriptor fields
  logic [7:0][31:0] word;
  logic [31:0]      ports_word;
  logic [7:0]       protocol;
  logic [2:0]       mss_code;
  logic [31:0]      ack_number;
  logic             issue;

  // s1 inputs
  logic             ack_low_zero;
  logic [7:0]       check_high;
  logic [4:0]       message_slot;
  logic [2:0]       message_mss;
  logic [31:0]      tail_word;
  logic [127:0]     secret;
  logic [7:0][31:0] loaded;
  logic             in_window;

  // pipeline
  logic [7:0][31:0] s1_x;
  logic [7:0][31:0] s2_x;
  logic [7:0][31:0] s3_x;
  logic [7:0][31:0] s4_x;
  logic [127:0]     s1_secret;
  logic [127:0]     s2_secret;
  logic [127:0]     s3_secret;
  logic [7:0]       s1_high;
  logic [7:0]       s2_high;
  logic [7:0]       s3_high;
  logic [7:0]       s4_high;
  logic             s1_check;
  logic             s2_check;
  logic             s3_check;
  logic             s4_check;
  logic [23:0]      s1_ack_low;
  logic [23:0]      s2_check_low;
  logic [23:0]      s3_check_low;
  logic [23:0]      s4_check_low;
  logic [7:0][31:0] round1;
  logic [7:0][31:0] round2;
  logic [7:0][31:0] round3;
  logic [7:0][31:0] round4_sum;
  logic [31:0]      late_fold;
  logic [31:0]      early_fold;
  logic [23:0]      mac;

  function automatic logic [31:0] rotate_left(input logic [31:0] value, input int amount);
    rotate_left = (value << amount) | (value >> (32 - amount));
  endfunction

  function automatic logic [7:0][31:0] mix_round(input logic [7:0][31:0] x, input logic [127:0] s, input int r);
    for (int j = 0; j < 8; j++) begin
      mix_round[j] = rotate_left(x[j] + x[(j + 1) % 8], int'(COOKIE_ROTATION[r - 1])) ^ x[(j + 3) % 8] ^ s[32 * ((j + r) % 4) +: 32];
    end
  endfunction

  // secrets and time slot
  assign next_slot = slot + 5'd1;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      slot <= '0;
      key_armed <= 1'b0;
    end else begin
      if (cmd_key_stage) begin
        key_armed <= 1'b1;
      end
      if (cmd_slot_advance) begin
        slot <= next_slot;
        if (key_armed) begin
          key_armed <= 1'b0;
        end
      end
    end
  end

  // one gate a key, open in reset
  for (genvar k = 0; k < 2; k++) begin : g_key
    logic advance;
    logic key_enable;
    logic key_clk;

    assign advance = cmd_slot_advance & key_armed & (next_slot[0] == 1'(k));
    assign key_enable = ~core_rst_n | (cmd_key_load & (cmd_key_select == 1'(k))) | advance;

    slb_clock_gate u_key_gate (
      .clk        (clk),
      .enable     (key_enable),
      .test_enable(scan_en),
      .gated_clk  (key_clk)
    );

    always_ff @(posedge key_clk) begin
      if (!core_rst_n) begin
        key[k] <= '0;
      end else if (advance) begin
        key[k] <= staged_key;
      end else begin
        key[k] <= cmd_data;
      end
    end
  end

  slb_clock_gate u_staged_gate (
    .clk        (clk),
    .enable     (cmd_key_stage),
    .test_enable(scan_en),
    .gated_clk  (staged_clk)
  );

  always_ff @(posedge staged_clk) begin
    staged_key <= cmd_data;
  end

  // s1 message, secret and window
  for (genvar j = 0; j < 4; j++) begin : g_address_word
    assign word[j] = s0_desc[DESC_SRC_ADDR_LSB + 32 * j +: 32];
    assign word[j + 4] = s0_desc[DESC_DST_ADDR_LSB + 32 * j +: 32];
  end

  assign ports_word = {s0_desc[DESC_SRC_PORT_LSB +: 16], s0_desc[DESC_DST_PORT_LSB +: 16]};
  assign protocol = s0_desc[DESC_PROTOCOL_LSB +: 8];
  assign mss_code = s0_desc[DESC_MSS_CODE_LSB +: 3];
  assign ack_number = s0_desc[DESC_ACK_NUMBER_LSB +: 32];
  assign issue = s0_desc[DESC_SYN] & ~s0_desc[DESC_ACK];

  // the top byte of ack_number - 1 needs only the borrow out of the low 24 bits, and the low bits
  // are subtracted in s2, off the path of the slot window and the secret select
  assign ack_low_zero = ack_number[23:0] == 24'd0;
  assign check_high = ack_number[31:24] - {7'd0, ack_low_zero};
  assign message_slot = issue ? slot : check_high[7:3];
  assign message_mss = issue ? mss_code : check_high[2:0];
  assign in_window = (message_slot == slot) | (message_slot == slot - 5'd1);
  assign tail_word = {protocol, message_slot, message_mss, 16'h0000};
  assign secret = key[message_slot[0]];

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      loaded[j] = word[j] ^ secret[32 * (j % 4) +: 32];
    end
    loaded[0] = loaded[0] ^ ports_word;
    loaded[1] = loaded[1] ^ tail_word;
  end

  always_ff @(posedge clk) begin
    s1_x <= loaded;
    s1_secret <= secret;
    s1_high <= {message_slot, message_mss};
    s1_check <= ~issue & in_window;
    s1_ack_low <= ack_number[23:0];
  end

  // rounds 1 to 3
  assign round1 = mix_round(s1_x, s1_secret, 1);
  assign round2 = mix_round(s2_x, s2_secret, 2);
  assign round3 = mix_round(s3_x, s3_secret, 3);

  always_ff @(posedge clk) begin
    s2_x <= round1;
    s2_secret <= s1_secret;
    s2_high <= s1_high;
    s2_check <= s1_check;
    s2_check_low <= s1_ack_low - 24'd1;
    s3_x <= round2;
    s3_secret <= s2_secret;
    s3_high <= s2_high;
    s3_check <= s2_check;
    s3_check_low <= s2_check_low;
    s4_x <= round3;
    s4_high <= s3_high;
    s4_check <= s3_check;
    s4_check_low <= s3_check_low;
  end

  // round 4 and fold
  // each secret word enters round 4 twice and cancels in the fold, and every x[j] enters once, so
  // the fold is taken from the rotated sums and the round's inputs. this keeps the xor trees behind
  // the adders short, and the secret is not carried into s4.
  always_comb begin
    late_fold = '0;
    early_fold = '0;
    for (int j = 0; j < 8; j++) begin
      round4_sum[j] = s4_x[j] + s4_x[(j + 1) % 8];
      late_fold = late_fold ^ rotate_left(round4_sum[j], int'(COOKIE_ROTATION[3]));
      early_fold = early_fold ^ s4_x[j];
    end
  end

  assign mac = late_fold[23:0] ^ early_fold[23:0];

  always_ff @(posedge clk) begin
    s5_cookie <= {s4_high, mac};
    s5_cookie_ok <= s4_check & (late_fold[23:0] == (early_fold[23:0] ^ s4_check_low));
  end

endmodule
