// Register ring frame driver and response collector
`timescale 1ns/1ps

module enping_tb_ring (
  input  logic       ring_clk,
  output logic [7:0] ring_in,
  input  logic [7:0] ring_out
);

  bit busy = 0;
  bit abort = 0;

  initial ring_in = 8'h00;

  // Send one frame and collect the first frame that comes back. The collector starts with the
  // sender, because the response header can return before the last symbol has left.
  task automatic transact(input bit [7:0] frame [14], input int timeout_cycles,
                          output bit [7:0] response [14], output bit answered);
    int received;

    while (busy)
      @(posedge ring_clk);
    busy = 1;
    received = 0;
    for (int k = 0; k < 14; k++)
      response[k] = 8'h00;

    fork
      begin
        for (int k = 0; k < 14; k++) begin
          @(posedge ring_clk);
          ring_in <= abort ? 8'h00 : frame[k];
        end
        @(posedge ring_clk);
        ring_in <= 8'h00;
      end
      begin
        for (int waited = 0; waited < timeout_cycles && received < 14; waited++) begin
          @(posedge ring_clk);
          if (received > 0 || ring_out[7]) begin
            response[received] = ring_out;
            received++;
          end
        end
      end
    join

    answered = received == 14;
    busy = 0;
  endtask

  task automatic send_raw(input bit [7:0] symbol);
    @(posedge ring_clk);
    ring_in <= symbol;
  endtask

endmodule
