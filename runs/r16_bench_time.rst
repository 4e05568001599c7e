Bench run time
==============

The bench check took 152 s under the sign-off command on a quiet machine, with 42 s of run time against the 40 s
aimed at. The C++ build took 111 s, nearly all of it one 27.6 MB file that holds the bench's main process, and
313,000 of its 337,000 lines were the gate_reset run's window loops (41 x 41 steps), which Verilator unrolls.
Callgrind put every simulated cycle at about 200,000 instructions, busy or idle, almost all of it in the design:
other generated top-level code, mostly the clock gates (32%), kfd_lane (23%), the clock-edge triggers (20%),
kfd_cfg_reg (15%) and the bench's own monitors about 1%. A wait on the falling edge of ``clk`` in the bench added one
evaluation pass at every falling edge of every run.

The window loops of gate_reset are now one loop over the 1,681 origins, and the bench's tasks reach the falling edge
by a delay of the high phase. A separate harness compared the old and the new window loop over every threshold of
the three gate_reset tiles (no mismatch in 1,539 cases; 448 with a bound deliberately wrong). All twelve runs keep
their cycle counts and logs line for line. allpass stays at 132,574 cycles, because one lane reads out its 441
survivors at about 288 cycles each, which is the R2 case and is left as it is.

Three sign-off runs each (``--only design,bench``, ``-j 4``), before and after alternately, at a load average of 15
to 17 on 15 cores:

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - bench check
     - 187, 187, 195 s
     - 106, 98, 116 s
   * - Verilator, C++ build
     - 30 s, 138 s (means)
     - 15 s, 67 s (means)
   * - run time summed, as sign-off reports it
     - 39.9, 49.5, 44.1 s
     - 47.2, 38.7, 45.1 s
   * - instructions, late_end / evict / noc_reset
     - 2,405 / 2,910 / 2,945 million
     - 2,286 / 2,765 / 2,800 million

The run time summed still exceeds 40 s under load. The same binary's CPU time moves by about 12% with the machine's
load, which hides the 5% that the runs gained. What remains would need a case to check less (allpass's fine windows
failing early, merging runs that load the same model), so it stays open. Coverage, mutants and gate-level simulation
were not run for this record.
