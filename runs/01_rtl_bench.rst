====================================
Run 01: RTL bench, first full design
====================================

Commit: the one that adds ``run_expander`` and ``gather_engine`` (see ``git log --follow runs/01_rtl_bench.rst``).
Command: ``signoff run signoff/gather_engine.toml --only lock,design,bench``.

This is the first run of the twelve bench runs on the complete RTL. At the first build eleven runs passed.
The workload run failed its 129-byte case at 120 beats in 179 cycles. The expander split a fragment with steps of
min(remaining, 128 − L), which leaves a one-byte remainder two beats on and then a group with no window advance,
so each fragment took three crossbar cycles for two beats of read data. Steps now end at the end of the current
beat, and every group advances the window by one beat.

Three bench faults were fixed on the way. The APB task sampled ``apb_pready`` after the completing edge, the first
APB access started before the APB reset had ended, and the core-reset run read STATUS before the synchronizer
could show CORE_RESET.

.. list-table::
   :header-rows: 1

   * - run
     - before
     - after
   * - workload, ``FIGURE gbps``
     - 522.4
     - 522.4
   * - workload, 129-byte fragments
     - 120 beats in 179 cycles, FAIL
     - 120 beats in 122 cycles
   * - short, ``FIGURE gbps_short``
     - 261.2
     - 261.2
   * - latency, ``FIGURE latency_cycles``
     - 5
     - 5
   * - other nine runs
     - pass
     - pass

::

   PASS  lock         2 of 2 items passed, 0 s
   bench: 16 of 17 items passed, 30 s (the one miss was the pending row, since removed)
   figures: bench_gbps=522.4 bench_gbps_short=261.2 bench_latency_cycles=5

A later change added a latency case with 32-byte fragments from lane 32 and 14 idle cycles between read-data
beats. It gives 5 cycles, and 20 with the crossbar's partial issue removed, so the run shows that an output beat
does not wait for the second source beat of its group.

Mutants, first run: 22 of 30 caught (73.3%), below the 85% needed. The survivors are listed in
``signoff/pending`` until the tests catch them. Coverage was not run.
