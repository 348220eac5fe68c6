module reset_leaf (
  input  logic clk,
  input  logic rst_in,
  output logic rst_out
);

  // One register stage of a reset tree, asserted at once and released a
  // cycle after its parent. The keep stops synthesis from merging the leaves
  // of one parent back into a single register with the whole fanout.
  (* keep *)
  always_ff @(posedge clk or posedge rst_in) begin
    if (rst_in)
      rst_out <= 1'b1;
    else
      rst_out <= 1'b0;
  end

endmodule
