`timescale 1ns/1ps
// Clock source with stop and restart at any phase.
module prx_tb_clock (
  output logic clk
);

  realtime high_time;
  realtime low_time;
  bit      running;
  int      stops;

  // halves rounded to the picosecond so the period stays exact
  task automatic set_period(input realtime period);
    high_time = $floor(period * 500.0 + 0.5) / 1000.0;
    low_time = period - high_time;
  endtask

  task automatic start();
    running = 1'b1;
  endtask

  // the current level is held, so a stop never makes a short pulse
  task automatic stop();
    running = 1'b0;
    stops++;
  endtask

  initial begin
    clk = 1'b0;
    high_time = 5.0;
    low_time = 5.0;
    running = 1'b0;
    stops = 0;
    forever begin
      wait (running);
      clk = 1'b1;
      #(high_time);
      wait (running);
      clk = 1'b0;
      #(low_time);
    end
  end

endmodule
