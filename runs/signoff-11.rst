signoff-11: the whole sign-off run on commit c9e25de, main after release 1.1
==========================================================================

From a clean clone of commit c9e25de (an empty build folder),
``make signoff SIGNOFF_JOBS=12 SIGNOFF_ARGS=--record FLOW_THREADS=4`` ran
the same steps as signoff-10. Commit c9e25de differs from release 1.1
(commit ee3315c) in run records, documents and an empty pending list
only, so the run checks that main signs off as it stands and rebuilds the
hand-off views, whose build folder of signoff-10 was no longer on the
machine. It ended with exit status 0 and **SIGNOFF PASS**. Synthesis and
the flow took 14 minutes (14:04 to 14:18 UTC on 2026-12-22), the sign-off
command 59 minutes, the own checks and the views 8 minutes.

::

  SIGNOFF PASS packet_buffer: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  figures: bench_sustained_gbps=805.5 bench_dequeue_latency_cycles=6 synth_cells=95194
    die_area_um2=89668 core_area_um2=86915 cell_area_um2=18250 wire_length_um=2.7147e+06
    power_mw=218.87 period_ns=0.941 setup_slack_ns=0.004388 hold_slack_ns=0.005429
    timed_endpoints=81952 exceptions=12 excepted_endpoints=1808 max_delays_ns=10.941

The figures line and the ``runs/signoff.csv`` that ``--record`` wrote are
equal to signoff-10's, byte for byte, and so are the own checks' figures
(utilization 48.91%, hold buffers 5.63%, SLVT 26.79%, 2,201 north pins;
insertion 339.9 ps, skew 57.0 ps, port registers 19.0 ps from their mean;
scan trace and shift 16 of 16 chains; four-state pass) and the views'
(SS model insertion 239.3 to 306.1 ps, clock to output 514.8 ps; FF model
163.6 to 219.2 ps, 313.7 ps; views check passed). The layout is
signoff-10's: the flow is deterministic at four threads.

Chain trace of the routed netlist (``make scan-shift``), chain by chain:
1,154 flops on chains 0 to 9 and 1,153 on chains 10 to 15, 18,458 of
18,458 scan flops on a traced chain, the lockup latch ``scan_lockup_0``
before flop 61 of chain 0 (clocks pclk to clk), odd parity on chains 10
to 15 only.

Reference registers: in mode func the stand-alone SDC and the sign-off
command's timing (``timing/func/SS/sta.tsv``) resolve the port budgets to
the same clock pins, ``u_unpacker.g_column[5].u_column.g_level[2].
level_register[93]`` for ``clk`` and ``u_apb_bridge.register_address[8]``
for ``pclk``. In mode shift the SDC takes
``u_unpacker.u_head_loop.closed_next[413]`` and the command
``u_store.g_column[6].u_column.g_bank[1].u_bank.g_entry[1].data[104]``,
whose late clock arrivals at SS differ by 3.5 ps (298.0 and 301.5 ps in
the clock check's pin list).
