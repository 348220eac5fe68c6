module xbar_bc_edge (
  input  logic         clk,
  input  logic         rst,

  // receive BC queue of the port
  input  logic         bc_valid,
  input  logic [7:0]   bc_channel,
  input  logic [63:0]  bc_data,
  output logic         bc_take,
  input  logic         quiesce,

  // transmit BC queue of the port
  output logic         out_valid,
  output logic [7:0]   out_channel,
  output logic [63:0]  out_data,
  input  logic         room_valid,
  input  logic [3:0]   room_count,

  // towards the middle
  output logic         phase_q,
  output logic [71:0]  message_q,
  output logic         room_valid_q,
  output logic [3:0]   room_count_q,

  // from the middle
  input  logic         accepted,
  input  logic         copy_valid,
  input  logic [71:0]  copy_message
);

  // The register holds a message while its phase differs from the last phase
  // the middle accepted. The middle's answer is registered here before use,
  // so that no logic sits on the wire back across the die.
  logic accepted_q;

  assign bc_take = bc_valid && phase_q == accepted_q && !quiesce;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      accepted_q <= 1'b0;
      phase_q    <= 1'b0;
      message_q  <= '0;
    end else begin
      accepted_q <= accepted;
      if (bc_take) begin
        phase_q   <= !phase_q;
        message_q <= {bc_channel, bc_data};
      end
    end

  // copies towards the link layer
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      out_valid   <= 1'b0;
      out_channel <= '0;
      out_data    <= '0;
    end else begin
      out_valid <= copy_valid;
      if (copy_valid)
        {out_channel, out_data} <= copy_message;
    end

  // room returns
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      room_valid_q <= 1'b0;
      room_count_q <= '0;
    end else begin
      room_valid_q <= room_valid;
      room_count_q <= room_count;
    end

endmodule
