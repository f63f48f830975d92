/^  always_ff @(posedge clk) begin$/,/^  end$/{
  /^      out_valid <= 1'b0;$/d
}
