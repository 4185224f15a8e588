=====
cts-1
=====

Run cts-1 took the placement of place-7 (commit e31aec5) into the flow's
clock tree stage, with the stock tree builder and the hook that reads the
SDC again with the tree built (flow/post_cts.tcl). It was stopped during
hold repair. It is recorded because it shows the first problem of the next
stage.

The tree builder found the planned clock structure: the ungated trunk, the
group gates and the macro gates::

  Clock net "core_clk" for macros has 29 sinks.
  Clock net "core_clk_regs" for registers has 3119 sinks.
  Clock net "result_clk" has 3475 sinks.
  Clock net "extract_clk" has 1369 sinks.
  Clock net "egress_clk" has 5007 sinks.
  Clock net "u_egress.attr_clk" has 2112 sinks.

Timing repair after the tree then started from slacks of several
nanoseconds, far beyond any path in the design::

  Found 8054 endpoints with setup violations.
       0* | ... | -4542.254 | -2531441.2 | -3777174.2 | 8054 | u_table_port.read_word\[166\]$_DFFE_PP_/D
    final | ... | -4282.484 | -2493880.2 | -3689006.2 | 8056 | scan_out[4]
  Found 19676 endpoints with hold violations.
        0 | ... | -4914.796 | -4499718.000 | s_axi_awready

Hold repair made no progress in 2,800 iterations, adding buffers all the
while, so the run was stopped. Slacks of this size mean that the clock
relations are wrong after the tree, not the paths: the likely places are
the generated clocks ctl_clk and ctl_clk_out behind the divider's clock gate
once clocks are propagated, and the port budgets that follow the mean clock
arrival. This was not diagnosed in the time available.

Next: time the built tree with one corner loaded, report the latency of
core_clk, ctl_clk and ctl_clk_out at their registers and at the ctl_clk_out
port, and give the divider a combinational master on the gate output as the
flow notes advise, before any repair.
