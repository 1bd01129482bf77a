Coverage and mutants
====================

``signoff run --only coverage,mutants`` on each level's bench, with the default
draw, at commit f9c767a (partition) and d7db6bb (top).

.. list-table::
   :header-rows: 1

   * - level
     - coverage (lines and branches)
     - mutants, all modules
     - mutants, control logic
     - verdict
   * - ``acq_accum``, first bench
     - pass (at least 90%)
     - 28 of 30
     - 20 of 20
     - pass
   * - ``acq_accum``, same-cycle accept and load tested
     - pass (at least 90%)
     - 29 of 30
     - 20 of 20
     - pass
   * - ``acq_top``, first bench
     - pass (at least 90%)
     - 22 of 30 (73%)
     - 14 of 20
     - fail
   * - ``acq_top``, bench with the new tests
     - 100% of lines and branches
     - 29 of 30 (97%)
     - 20 of 20
     - pass

Partition survivors:

* ``slide_unit.sv:50``, a bit of the phase's reset value. A dwell always
  starts at block 0, which clears the phase, so the reset value never reaches
  a shift under the specified input order: after every reset the first bin a
  partition takes is a block-0 bin, and s_h(0) = 0 for every rate. It stays a
  survivor that no legal input reaches.
* ``accum_config.sv:32``, a threshold bit of the shadow taken when
  ``config_accept`` and ``bin_load`` meet in one cycle. The interface now
  states that case, and the ``ring`` run checks it with thresholds that
  decide hits on that bit; the mutant is caught since.

Top survivors (all modules): the constant of the base-to-table compare in
``channel_select``, a data bit of one bank queue entry in ``u_accum_ne``,
``u_accum_sw``'s ``bist_fail`` stuck low (the stuck-bit run fails a macro in
``u_accum_ne`` only), a rate bit and a phase bit of ``u_accum_ne``, a drop
counter adder bit of ``u_accum_ne``, the clock gate of one queue entry and the
window's position reset. Control logic: the reset value of a partition's
``bist_enable`` pin register, two queue write selects, the block-start term
of the configuration apply, one base-pair compare of the duplicate check and
the clock gate of one queue entry. Each gets a better test of the top bench.
