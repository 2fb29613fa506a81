bank-2: the directory bank signed off
=====================================

The bank's layout is the one of bank-1; nothing in its RTL, constraints or flow changed. What changed
is its bench: the bank is tested where it stands, by the top's bench, and its configuration now runs
all twelve bench runs instead of the workload alone. The bench also gained cases written for the
mutants that had survived: a set-full miss in each bank with the victim fields checked, a directory
parity error planted through ``DIR_WRITE`` in each bank, and one block for each tag bit. The whole
sign-off then passed::

    PASS  bench        14 of 14 items passed, 73 s
    PASS  coverage     3 of 3 items passed, 97 s
    PASS  gatesim      24 of 24 items passed, 138 s
    PASS  drc          3 of 3 items passed, 142 s
    PASS  mutants      2 of 2 items passed, 145 s
    PASS  ir           2 of 2 items passed, 171 s
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS pe_dir_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

.. list-table::
   :header-rows: 1

   * - Check
     - bank-1
     - bank-2
   * - coverage, branches
     - 88.9%
     - at least 90% (passes)
   * - mutants, all
     - 12 of 30
     - 27 of 30 (bar 26)
   * - mutants, control
     - 9 of 20
     - 18 of 20 (bar 14)
   * - verdict
     - FAIL
     - PASS

The five survivors left change only logic whose output nothing reads under legal traffic: the
holding of ``tag_q`` between lookups, ``result_valid`` forced high (it matters only for a lookup that
lost its port, which the credit rule keeps from happening), and an extra read enable on one SRAM.
