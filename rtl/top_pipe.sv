// Register stages for the strip buses between the west column, the partitions and the east strip.
module top_pipe #(
  parameter int WIDTH = 1,
  parameter int DEPTH = 1,
  parameter bit RESET = 1'b1          // 0 for data qualified by a valid bit of another stage
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] stage [DEPTH];

  if (RESET) begin : g_reset
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        for (int k = 0; k < DEPTH; k++) begin
          stage[k] <= '0;
        end
      end else begin
        stage[0] <= d;
        for (int k = 1; k < DEPTH; k++) begin
          stage[k] <= stage[k-1];
        end
      end
    end
  end else begin : g_plain
    logic unused_reset;

    assign unused_reset = rst_n;

    always_ff @(posedge clk) begin
      stage[0] <= d;
      for (int k = 1; k < DEPTH; k++) begin
        stage[k] <= stage[k-1];
      end
    end
  end

  assign q = stage[DEPTH-1];

endmodule
