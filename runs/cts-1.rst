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
while, so the run was stopped. The same tree was built again (the run
directory of cts-1 copied, stopped in the hook before repair) to read the
paths with the clocks expanded. The cause is the control clock: the net
``ctl_clk``, the output of the divider's clock gate, got no tree. The gate
drives its 662 sinks directly, and the builder padded the core_clk branches
with delay buffers instead::

     1   25.7 1165.5 ^ delaybuf_26_core_clk/Y (BUFx24_ASAP7_75t_L)
   662 2936.8 4102.3 ^ u_clock_div.u_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
        702.7 4805.0 ^ _147004_/CLK (SDFHx1_ASAP7_75t_L)

  core_clk period_min = 1185.38 fmax = 843.61
  ctl_clk period_min = 2117.10 fmax = 472.34

So every path between the two clocks, and every AXI port path counted from
ctl_clk_out, carries about 4 ns of clock difference. The generated clock on
the gate's output pin keeps the tree builder from treating that net as part
of core_clk's tree.

Next: build the control branch explicitly (list the ctl_clk net for the
tree builder, or define the generated clock so that the builder still
descends through the gate, as the flow notes describe for dividers behind a
gate), balance ctl_clk_out by hand, and only then repair; report the
latencies of core_clk, ctl_clk and ctl_clk_out at their registers and at
the ctl_clk_out port with one corner loaded.
