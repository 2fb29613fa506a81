rtl-change-proof: the R4-4 change against the frozen RTL
========================================================

The RTL is frozen at ``1a17473`` and changed once after that, at ``b0c4279``, to fix R4-4. Three files
changed. ``pe_ingress`` gains the D1 flag ``d1_decoded_lane_error``, set for a request with wrong
parity in lane 0, 1 or 2. ``skagway_pe`` carries the flag to ``pe_action``, which frees the owner's way
for a ``WRITEBACK`` whose only wrong lane is lane 3 and reports it in the ``PARITY`` command. Every
other unit is as frozen.

``make rtl-change-proof`` checks that the change does only this. It takes the frozen ``pe_action.sv``
and ``pe_ingress.sv`` from git into a temporary folder and compares them with the new ones in Yosys
(``read_slang``, then ``equiv_simple -seq 2``, ``equiv_induct -seq 4`` and ``equiv_status -assert``).
It then proves the new flag and the free term with bounded SAT runs. Any proof that ends unproven, and
any run that cannot complete, fails the target. You need the full git history, because a shallow or
exported checkout has no ``1a17473``. To try a changed copy of the RTL, set ``PROOF_RTL`` to its
folder. The target is not part of CI or ``make checks``.

.. list-table::
   :header-rows: 1

   * - Run
     - What it shows
     - Expected
   * - ``other_files``
     - Every RTL file of ``design.json`` apart from the two units matches ``1a17473``, except for
       lines in ``skagway_pe.sv`` that declare ``d1_decoded_lane_error`` or connect it by name
     - unchanged
   * - ``action_tied``
     - ``pe_action`` is unchanged with both lane parity inputs tied to no error
     - proven
   * - ``action_lanes012``
     - ``pe_action`` is unchanged when every parity error lies in lanes 0 to 2 (the new input driven
       from ``d1_parity_error``)
     - proven
   * - ``action_lane3_control``
     - With every error taken as lane 3 alone the update term must differ, so the comparison can fail
     - unproven
   * - ``ingress``
     - ``pe_ingress`` is unchanged on every output of the frozen unit, with the 16 window clock gates
       cut (``scripts/rtl_change_cuts.sv``)
     - proven
   * - ``ingress_lanes``
     - ``d1_parity_error`` and ``d1_decoded_lane_error`` follow the lane map of the interface
       specification (Request format), checked against a separate model of P0 and D1
       (``scripts/rtl_change_lane_check.sv``) over three cycles from any state
     - proven
   * - ``property_*``
     - Six properties of the new ``pe_action`` over three cycles from any state, for a ring request
       with wrong parity in D1: retry on a CAM hit and on a lost bank port, the ``WRITEBACK`` always
       taken with bit 114 equal to the update, the freed way and entry as reported, nothing freed on
       an error in lanes 0 to 2, and neither output after a core reset
     - proven
   * - ``property_always_free_control``
     - Bit 114 set for every such ``WRITEBACK``, which must fail
     - disproven
   * - ``assumption_*``
     - Each property's assumptions alone have a trace, so no property holds by contradiction
     - satisfiable

Results
-------

On the checkout at ``3eae54f``, whose RTL is that of ``b0c4279``, every run gave its expected outcome
in 69 s of wall time:

.. code-block:: text

   rtl_change_proof: skagway_pe.sv: 3 added lines that declare or connect d1_decoded_lane_error
   rtl_change_proof: other_files: unchanged, as expected
   rtl_change_proof: action_tied: proven in 6 s, as expected (2593 of 2593 $equiv cells proven)
   rtl_change_proof: action_lanes012: proven in 9 s, as expected (2617 of 2617 $equiv cells proven)
   rtl_change_proof: action_lane3_control: unproven in 11 s, as expected (1 of 2617 $equiv cells unproven (update_next))
   rtl_change_proof: ingress: proven in 24 s, as expected (3532 of 3532 $equiv cells proven)
   rtl_change_proof: ingress_lanes: proven in 3 s, as expected
   rtl_change_proof: 20 of 20 runs as expected
   rtl_change_proof: PASS

Failing cases
-------------

Each bad input below is a copy of the RTL in a folder of its own, with one change, run through the same
script. ``rtl/`` was not touched.

.. list-table::
   :header-rows: 1

   * - Input
     - Change
     - Runs that missed
     - Exit
   * - Checkout RTL
     - none
     - none
     - 0
   * - Decoded flag without lane 0
     - ``|lane_parity[2:0]`` made ``|lane_parity[2:1]`` in the ``d1_decoded_lane_error`` term
       (through ``make rtl-change-proof PROOF_RTL=...``)
     - ``ingress_lanes`` disproven
     - 1 (make 2)
   * - Lane 0 parity range
     - ``lane_parity[0]`` taken over bits 22:0 in place of 23:0
     - ``ingress`` unproven (``lane_parity[0]``, 1 of 3532 cells), ``ingress_lanes`` disproven
     - 1
   * - Top wiring
     - ``pe_action``'s ``d1_decoded_lane_error`` connected to ``d1_parity_error``
     - ``other_files`` changed
     - 1
   * - Syntax error
     - semicolon removed from the ``d1_decoded_lane_error`` assignment
     - ``ingress`` and ``ingress_lanes`` could not run
     - 2
   * - No history
     - a clone with ``--depth 1``, and a copy outside git
     - none run
     - 2

With the lane 0 term dropped from the flag, the equivalence still passes, because the flag is not an
output of the frozen unit. The lane check finds a request with wrong parity in lanes 0 and 3, accepted
at step 1, whose decoded flag at step 3 is clear where the model sets it:

.. code-block:: text

   SAT proof finished - model found: FAIL!
        1 \directory_clear_done                               1         1         1
        1 \reset                                              0         0         0
        1 \rq_valid                                           1         1         1
        3 \u_lane_check.lane_mismatch                         1         1         1
   rtl_change_proof: ingress_lanes: disproven in 2 s, MISS, expected proven (counterexample in the log)
   rtl_change_proof: FAIL

The wrong parity range and the history case report as follows:

.. code-block:: text

   Unproven $equiv $auto$equiv_make.cc:295:find_same_wires$6031: \lane_parity_gold [0] \lane_parity_gate [0]
   rtl_change_proof: FAIL (cannot run) the frozen commit 1a17473 is not in the history of ...; a shallow
   or exported checkout cannot run this proof, so fetch the full history first

What is not covered
-------------------

The whole top is not compared with its frozen form by this target. ``skagway_pe.sv`` is held to the frozen file line by line instead, so a connection of the new flag
to the wrong net fails as shown above. The properties and the lane check are bounded to three cycles
from an unconstrained state, which covers the D1 to X3 path of one request but not a sequence of
requests. The comparison of ``pe_ingress`` treats each window clock gate as a free clock that both
sides share, and does not check the gates themselves, which did not change. The R4-4 behaviour over
whole transactions is covered by the bench's ``review2`` run and the reference model tests.
