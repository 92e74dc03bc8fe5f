// Clamp count of one frame, reset to one.
module rec_clamp_count (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       frame_start,
  input  logic       frame_active,
  input  logic       corr_valid,
  input  logic       corr_limit,
  output logic [6:0] clamp_count
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clamp_count <= 7'd1;
    end else if (frame_start) begin
      clamp_count <= '0;
    end else if (frame_active && corr_valid && corr_limit && clamp_count != 7'd127) begin
      clamp_count <= clamp_count + 7'd1;
    end
  end

endmodule
