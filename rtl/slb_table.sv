module slb_table (
  input  logic            clk,
  input  logic            core_rst_n,
  input  logic            s2_valid,
  input  logic [7:0]      s2_read_onehot,
  input  logic [2:0]      s2_bank,
  input  logic [7:0]      s2_bucket,
  input  logic [7:0]      bank_write,
  input  logic [4:0][7:0] channel_bucket,
  input  logic [4:0][255:0] channel_word,
  output logic            s4_valid,
  output logic [2:0]      s4_bank,
  output logic [7:0]      s4_bucket,
  output logic [255:0]    s4_word,
  output logic            core_ready
);

  logic [7:0]         bank_read;
  logic [7:0][255:0]  bank_data;
  logic               sweeping;
  logic [7:0]         sweep_bucket;
  logic               s3_valid;
  logic [2:0]         s3_bank;
  logic [7:0]         s3_bucket;
  logic [7:0]         s3_select;
  logic [255:0]       merged;

  // sweep after reset
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      sweeping <= 1'b1;
      sweep_bucket <= 8'd0;
      core_ready <= 1'b0;
    end else if (sweeping) begin
      sweep_bucket <= sweep_bucket + 8'd1;
      if (sweep_bucket == 8'd255) begin
        sweeping <= 1'b0;
        core_ready <= 1'b1;
      end
    end
  end

  // banks
  for (genvar k = 0; k < 8; k++) begin : g_bank
    localparam int CHANNEL = (k + 1) / 2;
    logic         ce;
    logic         we;
    logic [7:0]   addr;
    logic [255:0] wdata;

    assign bank_read[k] = s2_read_onehot[k];
    assign ce = bank_read[k] | bank_write[k] | sweeping;
    assign we = bank_write[k] | sweeping;
    assign addr = sweeping ? sweep_bucket : (bank_read[k] ? s2_bucket : channel_bucket[CHANNEL]);
    assign wdata = channel_word[CHANNEL] & {256{~sweeping}};

    slb_sram_bank u_bank (
      .clk  (clk),
      .ce   (ce),
      .we   (we),
      .addr (addr),
      .wdata(wdata),
      .rdata(bank_data[k])
    );

    a_read_or_write : assert property (@(posedge clk) disable iff (!core_rst_n) !(bank_read[k] && bank_write[k]));
    a_no_lookup_in_sweep : assert property (@(posedge clk) disable iff (!core_rst_n) !(sweeping && bank_read[k]));
  end

  // s3 address and bank select
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      s3_valid <= 1'b0;
      s3_select <= 8'd0;
      s4_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
      s3_select <= bank_read;
      s4_valid <= s3_valid;
    end
  end

  always_ff @(posedge clk) begin
    s3_bank <= s2_bank;
    s3_bucket <= s2_bucket;
    s4_bank <= s3_bank;
    s4_bucket <= s3_bucket;
  end

  // s4 read merge
  always_comb begin
    merged = '0;
    for (int k = 0; k < 8; k++) begin
      merged = merged | (bank_data[k] & {256{s3_select[k]}});
    end
  end

  always_ff @(posedge clk) begin
    s4_word <= merged;
  end

endmodule
