// ============================================================================
// list_queue_bind.sv
// Read queue bound on every list port, by bind
// ============================================================================

`timescale 1ns/1ps

package list_queue_tally;
  int unsigned ports;
  int unsigned ports_full;
  int unsigned full_cycles;
  int unsigned fills;
  int unsigned full_pushes;
endpackage

module list_queue_check #(
  parameter int QUEUE  = 3,
  parameter int FILL_W = 2
)(
  input logic              clk,
  input logic              rst_n,
  input logic              queue_push,
  input logic              read_now,
  input logic [FILL_W-1:0] queue_count_q
);

  logic seen_full = 1'b0;

  initial list_queue_tally::ports++;

  // No push into a full queue, with or without a read in the same cycle.
  // With a read, the push would go to place QUEUE - 1 of the shifted queue,
  // which the list port's own bound does not cover.
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(queue_push && (32'(queue_count_q) == QUEUE)))
  else begin
    list_queue_tally::full_pushes++;
    $error("LIST QUEUE FAIL: push into a full read queue in %m at %0.3f ns, count %0d, read %0b",
           $realtime, $sampled(queue_count_q), $sampled(read_now));
  end

  // Full queue and the pushes that fill it
  cover property (@(posedge clk) disable iff (rst_n !== 1'b1)
    32'(queue_count_q) == QUEUE)
  begin
    list_queue_tally::full_cycles++;
    if (!seen_full)
      list_queue_tally::ports_full++;
    seen_full = 1'b1;
  end

  cover property (@(posedge clk) disable iff (rst_n !== 1'b1)
    queue_push && !read_now && (32'(queue_count_q) == QUEUE - 1))
    list_queue_tally::fills++;

endmodule

module list_queue_report;

  // The check passes only when every queue was seen full, so that the bound
  // is not met by a run that never comes near it.
  final begin
    $display("LIST QUEUE ports %0d, %0d seen full, cycles full %0d, pushes that filled a queue %0d, pushes into a full queue %0d",
             list_queue_tally::ports, list_queue_tally::ports_full, list_queue_tally::full_cycles,
             list_queue_tally::fills, list_queue_tally::full_pushes);
    if (list_queue_tally::ports == 0)
      $display("LIST QUEUE FAIL: no list port bound");
    else if (list_queue_tally::full_pushes != 0)
      $display("LIST QUEUE FAIL: %0d pushes into a full read queue", list_queue_tally::full_pushes);
    else if (list_queue_tally::ports_full != list_queue_tally::ports)
      $display("LIST QUEUE FAIL: %0d of %0d read queues were never full, so the bound went untested there",
               list_queue_tally::ports - list_queue_tally::ports_full, list_queue_tally::ports);
    else
      $display("LIST QUEUE PASS");
  end

endmodule

bind bin_list list_queue_check #(
  .QUEUE  (QUEUE),
  .FILL_W (FILL_W)
) u_list_queue_check (
  .clk           (clk),
  .rst_n         (rst_n),
  .queue_push    (queue_push),
  .read_now      (read_now),
  .queue_count_q (queue_count_q)
);

bind neverset_bin list_queue_report u_list_queue_report ();
