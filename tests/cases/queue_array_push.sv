// ============================================================================
// queue_array_push.sv: appends to an array of queues by a variable index
// ============================================================================

// The bench builds its counter histories this way. Each history must keep
// every value appended to it, in order.
module queue_array_push;

  int history [3][$];

  function automatic void build();
    for (int which = 0; which < 3; which++) begin
      history[which] = {};
      history[which].push_back(100 + which);
      if (which == 0)
        history[which].push_back(200);
      history[which].push_back(300 + which);
    end
  endfunction

  initial begin
    build();
    $display("history %p", history);
    if (history[0].size() != 3 || history[0][0] != 100 || history[0][1] != 200 || history[0][2] != 300
        || history[1].size() != 2 || history[1][0] != 101 || history[1][1] != 301
        || history[2].size() != 2 || history[2][0] != 102 || history[2][1] != 302)
      $fatal(1, "QUEUE CASE FAIL");
    $display("QUEUE CASE PASS");
    $finish;
  end

endmodule
