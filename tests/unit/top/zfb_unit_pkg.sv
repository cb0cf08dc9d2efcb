// Shared settings of the top's unit bench

package zfb_unit_pkg;

  int tile_stall_percent = 0;
  int blend_stall_percent = 0;
  int errors = 0;

  // Count and print a failed check
  function automatic void fail(string message);
    errors++;
    $display("%0t ERROR %s", $time, message);
  endfunction

endpackage
