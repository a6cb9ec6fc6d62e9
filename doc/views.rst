===============
Hand-off views
===============

Chip integration gets the engine as a hard block in two builds: the base database at 980 ps (stepping A0) and
the ECO database at 940 ps (stepping B0). ``make views`` writes the views of both, from the routed database
of each, into ``build/views/base/`` and ``build/views/eco/``. Nothing here is committed, since the views are
rebuilt from the databases.

.. list-table:: Files in each views folder
   :header-rows: 1
   :widths: 32 68

   * - file
     - contents
   * - ``gather_engine.gds``
     - copy of the final GDS (``6_final.gds``), M1 to M9, with fill
   * - ``gather_engine.lef``
     - abstract from ``write_abstract_lef -bloat_occupied_layers``: signal pins on M4 to M7, supply pins
       on the M8 and M9 mesh, every routing layer blocked over the block
   * - ``gather_engine_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - timing model from ``write_timing_model`` in ``func``, one session per corner with only that corner's
       Liberty loaded (SS 0.63 V, 100 C; TT; FF)
   * - ``gather_engine.v``
     - final netlist (``6_final.v``) without physical-only cells
   * - ``gather_engine.spef``
     - parasitics of the final report's extraction
   * - ``handoff.txt``
     - names the database: stepping and clock, the database file and when it was written, the commit, the run
       (``make views RUN=N``), the sign-off verdict from ``build/reports/signoff_base.txt`` or
       ``signoff_eco.txt`` (written by ``make signoff``), and the instances that the ECO disturbed against the
       base from ``make check-frozen`` (0 for the base). A missing verdict or count is written as missing.
   * - ``gather_engine_func.sdc``, ``gather_engine_shift.sdc``
     - the mode's constraints as read on the routed block, written back by ``write_sdc`` with the port
       delays resolved against this layout's mean clock arrival

The ECO views are written with ``CORE_PERIOD=940``, so ``gather_engine_func.sdc`` of ``eco`` clocks
``core_clk`` at 940 ps and the base's at 980 ps.

Two choices matter at the level above. Each Liberty view is written in a session with one corner loaded,
because with several corners loaded every view got the slow corner's clock to output, which hides hold
misses above. The constraints for the Liberty views are read without ``set_driving_cell``, because
``write_timing_model`` counts an input's driving cell into every arc (about 25 ps on this kit), and the
level above adds its own driver. The written SDC files keep the driver of the specification
(``BUFx2_ASAP7_75t_L``) and the 5 fF loads.

The kit has one set of extraction rules (``rcx_patterns.rules`` holds a single density model), so a
separate SPEF for each corner cannot be extracted. The one SPEF holds the extraction used at every corner by
the final report and by the sign-off, and the three Liberty views are written from it. The SRAM macros have
one typical Liberty view each, used at every corner, so the timing of paths through them in all three
views is an estimate.
