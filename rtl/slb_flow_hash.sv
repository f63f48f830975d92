module slb_flow_hash
  import slb_pkg::*;
(
  input  logic                  clk,
  input  logic                  core_rst_n,
  input  logic                  s0_valid,
  input  logic [DESC_WIDTH-1:0] s0_desc,
  output logic                  s2_valid,
  output logic [2:0]            s2_bank,
  output logic [7:0]            s2_bucket,
  output logic [47:0]           s2_tag,
  output logic [31:0]           s2_hazard_tag,
  output logic [11:0]           s2_map_index,
  output logic [15:0]           s2_handle,
  output logic                  s2_syn,
  output logic                  s2_ack,
  output logic                  s2_fin,
  output logic                  s2_rst,
  output logic                  s2_tcp,
  output logic [7:0]            s2_read_onehot
);

  // the tuple is cut into four groups of 74 bits, and s1 holds the parity of each group for every
  // hash bit, so that the key's xor trees are split between s1 and s2
  localparam int GROUPS = 4;
  localparam int GROUP_WIDTH = TUPLE_WIDTH / GROUPS;

  logic [GROUPS-1:0][HASH_WIDTH-1:0] s1_partial;
  logic                              s1_valid;
  logic [15:0]                       s1_handle;
  logic                              s1_syn;
  logic                              s1_ack;
  logic                              s1_fin;
  logic                              s1_rst;
  logic                              s1_tcp;
  logic [HASH_WIDTH-1:0]             hash;

  // s1 group parities
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    for (genvar j = 0; j < HASH_WIDTH; j++) begin : g_bit
      always_ff @(posedge clk) begin
        s1_partial[g][j] <= ^(s0_desc[GROUP_WIDTH*g +: GROUP_WIDTH] & HASH_KEY[GROUP_WIDTH*g + j +: GROUP_WIDTH]);
      end
    end
  end

  // s1 sideband
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= s0_valid;
    end
  end

  always_ff @(posedge clk) begin
    s1_handle <= s0_desc[DESC_HANDLE_LSB +: 16];
    s1_syn <= s0_desc[DESC_SYN];
    s1_ack <= s0_desc[DESC_ACK];
    s1_fin <= s0_desc[DESC_FIN];
    s1_rst <= s0_desc[DESC_RST];
    s1_tcp <= s0_desc[DESC_PROTOCOL_LSB +: 8] == PROTOCOL_TCP;
  end

  // s2 fields
  always_comb begin
    hash = '0;
    for (int g = 0; g < GROUPS; g++) begin
      hash = hash ^ s1_partial[g];
    end
  end

  // the bank that s3 reads is decoded here, so that the banks' enables and the write queue's channel
  // selects start from a register
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      s2_valid <= 1'b0;
      s2_read_onehot <= '0;
    end else begin
      s2_valid <= s1_valid;
      s2_read_onehot <= {8{s1_valid & s1_tcp}} & (8'(1) << hash[HASH_BANK_LSB +: 3]);
    end
  end

  always_ff @(posedge clk) begin
    s2_bank <= hash[HASH_BANK_LSB +: 3];
    s2_bucket <= hash[HASH_BUCKET_LSB +: 8];
    s2_tag <= hash[HASH_TAG_LSB +: 48];
    s2_hazard_tag <= hash[HASH_HAZARD_TAG_LSB +: 32];
    s2_map_index <= hash[HASH_MAP_INDEX_LSB +: 12];
    s2_handle <= s1_handle;
    s2_syn <= s1_syn;
    s2_ack <= s1_ack;
    s2_fin <= s1_fin;
    s2_rst <= s1_rst;
    s2_tcp <= s1_tcp;
  end

endmodule
