`timescale 1ns/1ps

module xcheck_probe #(
  parameter NAME  = "",
  parameter RULE  = "every cycle",
  parameter WIDTH = 1,
  parameter MOVES = 1,               // the activity must change the value
  parameter ORDER = 0                // row of the summary
) (
  input  logic             clk,
  input  logic             checking,
  input  logic             released,  // rst_n has been released
  input  logic             qualifier,
  input  logic [WIDTH-1:0] value,
  input  logic             report,
  output logic             failed
);

  int               samples      = 0;
  int               changes      = 0;
  int               reset_x      = 0;
  int               run_x        = 0;
  int               idle_x       = 0;  // unknown while the qualifier is low
  logic             sampled      = 1'b0;
  logic [WIDTH-1:0] previous;

  initial failed = 1'b0;

  // SAMPLING
  // The value is read in the active region of the rising edge, so it is the one
  // held through the cycle before the edge. An unknown qualifier counts as high.
  always @(posedge clk) begin
    string window;
    if (checking) begin
      samples++;
      if (qualifier !== 1'b0) begin
        if ($isunknown(value)) begin
          if (released) begin
            run_x++;
            window = "after reset";
          end else begin
            reset_x++;
            window = "in reset";
          end
          if (reset_x + run_x <= 3) begin
            $display("XCHECK unknown at %0.3f ns (%s): %s = %b", $realtime, window, NAME, value);
          end
        end
      end else if ($isunknown(value)) begin
        idle_x++;
      end
      if (sampled && value !== previous) begin
        changes++;
      end
      previous = value;
      sampled  = 1'b1;
    end
  end

  // SUMMARY ROW
  always @(posedge report) begin
    string result;
    #(ORDER);
    if (samples == 0) begin
      result = "FAIL not sampled";
    end else if (reset_x + run_x != 0) begin
      result = "FAIL unknown";
    end else if (MOVES && changes == 0) begin
      result = "FAIL never changed";
    end else begin
      result = "ok";
    end
    failed = (result != "ok");
    $display("  %-14s %-22s %7d %7d %7d %7d %7d  %s", NAME, RULE, samples, changes,
             reset_x, run_x, idle_x, result);
  end

endmodule
