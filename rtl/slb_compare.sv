module slb_compare (
  input  logic         clk,
  input  logic         core_rst_n,
  input  logic [47:0]  s2_tag,
  input  logic         s4_valid,
  input  logic [2:0]   s4_bank,
  input  logic [7:0]   s4_bucket,
  input  logic [255:0] s4_word,
  input  logic         forward_hit,
  input  logic [255:0] forward_word,
  input  logic [4:0]   s3_epoch,
  input  logic [4:0]   s4_epoch,
  input  logic [4:0]   s5_epoch,
  input  logic [4:0]   cfg_timeout,
  input  logic         write_valid,
  input  logic [255:0] write_word,
  input  logic [3:0]   write_way,
  input  logic         write_live,
  // verilator lint_off UNUSEDSIGNAL
  input  logic         s5_tcp,
  // verilator lint_on UNUSEDSIGNAL
  output logic         s5_valid,
  output logic [2:0]   s5_bank,
  output logic [7:0]   s5_bucket,
  output logic [47:0]  s5_tag,
  output logic [255:0] bucket_word,
  output logic         hit,
  output logic [1:0]   hit_way,
  output logic         hit_current,
  output logic         victim_found,
  output logic [1:0]   victim_way,
  output logic         all_usable
);

  logic [47:0]  s3_tag;
  logic [47:0]  s4_tag;
  logic [255:0] lookup_word;
  logic [3:0]   lookup_match;
  logic [255:0] s5_word;
  logic [3:0]   s5_match;
  logic         s5_same_prev;
  logic         s5_tag_eq_prev;
  logic         newest_valid;
  logic [255:0] newest_word;
  logic [3:0]   newest_way;
  logic         newest_live;
  logic         merge;
  logic [3:0]   match;
  logic [3:0]   usable;
  logic [3:0]   lookup_expired;
  logic [3:0]   lookup_current;
  logic [3:0]   s5_expired;
  logic [3:0]   s5_current;
  logic         s5_prev_expired;
  logic         s5_prev_current;
  logic [4:0]   s4_timeout;
  logic [4:0]   s5_timeout;
  logic [31:0]  s4_fresh;
  logic [3:0]   expired;
  logic [3:0]   current;

  function automatic logic live_state(input logic [1:0] state);
    return (state == 2'd1) | (state == 2'd2);
  endfunction

  // tag pipeline
  always_ff @(posedge clk) begin
    s3_tag <= s2_tag;
    s4_tag <= s3_tag;
    s5_tag <= s4_tag;
    s5_bank <= s4_bank;
    s5_bucket <= s4_bucket;
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      s5_valid <= 1'b0;
    end else begin
      s5_valid <= s4_valid;
    end
  end

  // s5 forwarding and tag compare
  assign lookup_word = forward_hit ? forward_word : s4_word;

  for (genvar w = 0; w < 4; w++) begin : g_lookup
    assign lookup_match[w] = (lookup_word[64*w +: 48] == s4_tag) & live_state(lookup_word[64*w + 56 +: 2]);
  end

  // s4 table of the ages that have not expired for the descriptor's epoch and the timeout
  always_ff @(posedge clk) begin
    for (int a = 0; a < 32; a++) begin
      s4_fresh[a] <= (cfg_timeout == 5'd0) | (5'(s3_epoch - 5'(a)) < cfg_timeout);
    end
    s4_timeout <= cfg_timeout;
    s5_timeout <= s4_timeout;
  end

  // ages against the descriptor's own epoch, and the epoch of the descriptor ahead for the newest write
  for (genvar w = 0; w < 4; w++) begin : g_age
    assign lookup_expired[w] = ~s4_fresh[lookup_word[64*w + 58 +: 5]];
    assign lookup_current[w] = lookup_word[64*w + 58 +: 5] == s4_epoch;
  end

  always_ff @(posedge clk) begin
    s5_expired <= lookup_expired;
    s5_current <= lookup_current;
    s5_prev_expired <= ~s4_fresh[s5_epoch];
    s5_prev_current <= s4_epoch == s5_epoch;
  end

  always_ff @(posedge clk) begin
    s5_word <= lookup_word;
    s5_match <= lookup_match;
    s5_same_prev <= (s4_bank == s5_bank) & (s4_bucket == s5_bucket);
    s5_tag_eq_prev <= s4_tag == s5_tag;
  end

  // newest write, built by s6 in the previous cycle
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      newest_valid <= 1'b0;
    end else begin
      newest_valid <= write_valid;
    end
  end

  always_ff @(posedge clk) begin
    newest_word <= write_word;
    newest_way <= write_way;
    newest_live <= write_live;
  end

  // s6 merge; only the way that the newest write changed needs a new compare
  assign merge = s5_same_prev & newest_valid;
  assign bucket_word = merge ? newest_word : s5_word;
  assign match = merge ? ((s5_match & ~newest_way) | (newest_way & {4{newest_live & s5_tag_eq_prev}})) : s5_match;

  always_comb begin
    hit = 1'b0;
    hit_way = 2'd0;
    for (int w = 3; w >= 0; w--) begin
      if (match[w]) begin
        hit = 1'b1;
        hit_way = 2'(w);
      end
    end
  end

  // usable ways and victim; the way that the newest write changed carries the epoch of its writer
  assign expired = merge ? ((s5_expired & ~newest_way) | (newest_way & {4{s5_prev_expired}})) : s5_expired;
  assign current = merge ? ((s5_current & ~newest_way) | (newest_way & {4{s5_prev_current}})) : s5_current;

  for (genvar w = 0; w < 4; w++) begin : g_usable
    assign usable[w] = (bucket_word[64*w + 56 +: 2] != 2'd1) | expired[w];
  end

  assign hit_current = current[hit_way];

  always_comb begin
    victim_found = 1'b0;
    victim_way = 2'd0;
    for (int w = 3; w >= 0; w--) begin
      if (usable[w]) begin
        victim_found = 1'b1;
        victim_way = 2'(w);
      end
    end
  end

  assign all_usable = &usable;

  // the incremental compare must agree with a full compare of the merged word. only a tcp
  // descriptor reads the bank, so the flags of any other descriptor come from no table word and
  // are not checked.
  for (genvar w = 0; w < 4; w++) begin : g_check
    a_merge_compare : assert property (@(posedge clk) disable iff (!core_rst_n)
      s5_valid && s5_tcp |-> match[w] == ((bucket_word[64*w +: 48] == s5_tag) & live_state(bucket_word[64*w + 56 +: 2])));
  end

  for (genvar w = 0; w < 4; w++) begin : g_age_check
    logic [4:0] behind;
    assign behind = s5_epoch - bucket_word[64*w + 58 +: 5];
    a_expired : assert property (@(posedge clk) disable iff (!core_rst_n)
      s5_valid && s5_tcp && bucket_word[64*w + 56 +: 2] == 2'd1 |-> expired[w] == ((s5_timeout != 5'd0) & (behind >= s5_timeout)));
    a_current : assert property (@(posedge clk) disable iff (!core_rst_n)
      s5_valid && s5_tcp && live_state(bucket_word[64*w + 56 +: 2]) |-> current[w] == (behind == 5'd0));
  end

  a_one_hit : assert property (@(posedge clk) disable iff (!core_rst_n) s5_valid |-> $onehot0(match));

endmodule
