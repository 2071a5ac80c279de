Runs
====

One line per run of the flow that decided something. Times are in ps at the
SS corner with 5% derates and 30 ps of setup uncertainty; hold is at FF.
Cells count standard cells only (memories and hardened slices aside). Each
run has a short record beside this table.

=== ============ ============================== ======== ========= ======== ========= ======= ========== ============================
Run Level        Stage reached                  WNS (ps) TNS (ps)  Hold     Overflow  DRC     Cells      Record
=== ============ ============================== ======== ========= ======== ========= ======= ========== ============================
1   csir_slice   synthesis, engines incomplete  --       --        --       --        --      143,379    `first-synthesis.rst`_
2   csir_top     synthesis (slice as black box) --       --        --       --        --      62,837     `first-synthesis.rst`_
3   csir_slice   synthesis, revision 2, 4 lanes --       --        --       --        --      114,660    `rev2-synthesis.rst`_
=== ============ ============================== ======== ========= ======== ========= ======= ========== ============================

.. _first-synthesis.rst: first-synthesis.rst
.. _rev2-synthesis.rst: rev2-synthesis.rst
