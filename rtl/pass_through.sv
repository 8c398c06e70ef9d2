// Two register stages each way for the host-to-media data bus.
module pass_through (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [575:0] h2m_in,
  output logic [575:0] h2m_out,
  input  logic [575:0] m2h_in,
  output logic [575:0] m2h_out
);

  logic [575:0] h2m_first;
  logic [575:0] m2h_first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      h2m_first <= '0;
      h2m_out   <= '0;
      m2h_first <= '0;
      m2h_out   <= '0;
    end else begin
      h2m_first <= h2m_in;
      h2m_out   <= h2m_first;
      m2h_first <= m2h_in;
      m2h_out   <= m2h_first;
    end
  end

endmodule
