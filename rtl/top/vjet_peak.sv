module vjet_peak (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              search_valid,
  input  logic [31:0][10:0] bin_values,
  input  logic              taken,
  input  logic              skip_taken,
  output logic              ready,
  output logic              skipped,
  output logic              none,
  output logic [4:0]        bin
);

  logic [7:0][10:0] quarter_value;
  logic [7:0][1:0]  quarter_index;
  logic             quarter_valid;
  logic [1:0][10:0] half_value;
  logic [1:0][3:0]  half_index;
  logic             half_valid;
  logic [31:0]      overwritten;

  // largest of four, the first on a tie
  function automatic logic [12:0] select_four(input logic [3:0][10:0] value);
    logic       ge01;
    logic       ge02;
    logic       ge03;
    logic       ge12;
    logic       ge13;
    logic       ge23;
    logic [3:0] pick;
    logic [10:0] largest;
    ge01 = value[0] >= value[1];
    ge02 = value[0] >= value[2];
    ge03 = value[0] >= value[3];
    ge12 = value[1] >= value[2];
    ge13 = value[1] >= value[3];
    ge23 = value[2] >= value[3];
    pick[0] = ge01 && ge02 && ge03;
    pick[1] = !ge01 && ge12 && ge13;
    pick[2] = !ge02 && !ge12 && ge23;
    pick[3] = !ge03 && !ge13 && !ge23;
    largest = 11'd0;
    for (int i = 0; i < 4; i++) begin
      largest = largest | ({11{pick[i]}} & value[i]);
    end
    return {pick[2] || pick[3], pick[1] || pick[3], largest};
  endfunction

  // 32 to 8
  always_ff @(posedge clk) begin
    for (int g = 0; g < 8; g++) begin
      {quarter_index[g], quarter_value[g]} <= select_four(bin_values[4*g +: 4]);
    end
  end

  // 8 to 2
  always_ff @(posedge clk) begin
    for (int g = 0; g < 2; g++) begin
      logic [12:0] best;
      best = select_four(quarter_value[4*g +: 4]);
      half_value[g] <= best[10:0];
      half_index[g] <= {best[12:11], quarter_index[4*g + int'(best[12:11])]};
    end
  end

  // 2 to 1, held until the estimator takes it
  always_ff @(posedge clk) begin
    if (half_valid) begin
      none <= (half_value[0] == 11'd0) && (half_value[1] == 11'd0);
      if (half_value[1] > half_value[0]) begin
        bin <= {1'b1, half_index[1]};
      end else begin
        bin <= {1'b0, half_index[0]};
      end
    end
  end

  // A result that a later search overwrites before the estimator takes it is counted, and each count is
  // answered by an absent vertex time ahead of the held result, so no event drops out of the vt_ stream. The
  // count is as wide as the status counters, so that no burst, however long, wraps it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quarter_valid <= 1'b0;
      half_valid <= 1'b0;
      ready <= 1'b0;
      overwritten <= 32'd0;
    end else begin
      quarter_valid <= search_valid;
      half_valid <= quarter_valid;
      if (half_valid) begin
        ready <= 1'b1;
      end else if (taken) begin
        ready <= 1'b0;
      end
      overwritten <= overwritten + 32'(half_valid && ready && !taken) - 32'(skip_taken);
    end
  end

  assign skipped = overwritten != 32'd0;

endmodule
