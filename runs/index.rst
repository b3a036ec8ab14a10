Runs
====

One row per run that decided something. Slack and hold are at SS for setup and at FF for hold, in ps, from the
flow's own reports; clocks are ideal before the tree. Area is the standard-cell area in um2 without macros.
Every figure rests on the abstract, typical-only SRAM views, so every timing figure is an estimate.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area
     - record
   * - S1
     - ``e1ded12``
     - synthesis, QUEUES_PER_LINK 4 to 8
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 6,888 (QPL 4)
     - ``s1_queue_count.rst``
   * - P1
     - ``e1ded12``
     - placement
     - +22.0
     - 0
     - +1.0
     - n/a
     - n/a
     - 8,233
     - ``p1_first_placement.rst``
   * - R1
     - ``eefb965``
     - detailed route, GDS
     - +31.0
     - 0
     - +0.6
     - 0
     - 1,895
     - 8,575
     - ``r1_first_route.rst``
   * - R2
     - ``a71a43d``
     - detailed route, repair, GDS
     - +35.9
     - 0
     - +4.4
     - 0
     - 0
     - 8,559
     - ``r2_route_closed.rst``
   * - SO1
     - ``a0cdbeb``
     - whole sign-off on R2
     - +44.0
     - 0
     - +5.0
     - 0
     - 0
     - 8,559
     - ``so1_first_signoff.rst``
   * - R3
     - ``8eb3a9d``
     - detailed route, repair, GDS
     - +14.5
     - 0
     - +4.5
     - 0
     - 0
     - 8,608
     - ``r3_port_buffers.rst``
   * - SO2
     - ``dda69e1``
     - whole sign-off on R3
     - +20.8
     - 0
     - +4.5
     - 0
     - 0
     - 8,608
     - ``so2_signoff_ir.rst``
   * - R4
     - ``ad8453f``
     - detailed route, repair, GDS
     - +30.1
     - 0
     - +4.1
     - 0
     - 0
     - 8,598
     - ``r4_power_grid.rst``
   * - SO3
     - ``ad8453f``
     - whole sign-off on R4: PASS
     - +38.1
     - 0
     - +4.2
     - 0
     - 0
     - 8,598
     - ``so3_signoff_pass.rst``
   * - B1
     - ``d738f10``
     - RTL checks: bench, coverage, mutants (open)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``b1_mutants.rst``
   * - M1
     - ``e2de881``
     - margins by class on the layout of R4 and SO3
     - +30.1
     - 0
     - +4.0
     - n/a
     - n/a
     - 8,598
     - ``m1_margins.rst``
   * - B2
     - ``6a4a297``
     - RTL checks: bench, coverage, mutants (13 caught, 9 and 97 open)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``b2_survivors.rst``
   * - B3
     - ``32a3261``
     - RTL checks: bench, coverage, mutants (9 and 97 open); bound checks and release-buffer proof in targets
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``b3_bench_checks.rst``
   * - B4
     - ``76a905d``
     - RTL checks: bench, coverage, mutants (9 and 97 open); model's D equal to the RTL's in random runs
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``b4_model_returns.rst``
   * - F1
     - ``a6155db``
     - sign-off faults check alone: three design faults, the first macro-tap fault not caught
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``f1_faults.rst``
   * - SO4
     - ``34f6be1``
     - make signoff from a clean checkout, then the release bars
     - +38.1
     - 0
     - +4.2
     - 0
     - 0
     - 8,598
     - ``so4_release_candidate.rst``
   * - SO5
     - ``ba18969``
     - release 1.0: make signoff from a clean checkout, record, release bars, hand-off views
     - +38.1
     - 0
     - +4.2
     - 0
     - 0
     - 8,598
     - ``so5_release.rst``
   * - PW1
     - ``ba18969``
     - power and hold-buffer area by class on the layout and power table of SO5
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 8,598
     - ``pw1_power_classes.rst``
   * - E1
     - ``d4ff8f0``
     - hold-buffer recovery ECO on the 1.0 final database, routed again
     - +30.3
     - 0
     - +4.0
     - 0
     - 0
     - 8,472
     - ``e1_recovery.rst``
   * - SO6
     - ``3abbdda``
     - whole sign-off of the recovery configuration on E1's layout, with ``--record``; faults failed
     - +37.5
     - 0
     - +3.9
     - 0
     - 0
     - 8,472
     - ``e1_recovery.rst``
   * - SO7
     - ``d4ff8f0``
     - release 1.1: make signoff of both configurations from a clean checkout, release bars, hand-off views
     - +37.5
     - 0
     - +3.9
     - 0
     - 0
     - 8,472
     - ``so7_release.rst``
   * - Q1
     - ``d218290``
     - 64-queue derivative: synthesis and placement, with the scheduler's path before and after repair
     - +18.5
     - 0
     - -0.5
     - n/a
     - n/a
     - 10,741 (synthesis)
     - ``q1_trial.rst``
   * - Q2
     - ``d218290``
     - derivative: first routed run through fill and GDS, targets and layout checks
     - +15.2
     - 0
     - +1.7
     - 0
     - 0
     - 12,872
     - ``q2_first_route.rst``
   * - Q3
     - ``84008d8``
     - derivative: first whole sign-off on Q2's layout; start-up run, faults and record failed
     - +24.5
     - 0
     - +1.7
     - 0
     - 0
     - 12,872
     - ``q3_closure.rst``
   * - Q4
     - ``fff429d``
     - derivative: whole sign-off with ``--record`` on Q2's layout; SIGNOFF OPEN on the start-up run
     - +24.5
     - 0
     - +1.7
     - 0
     - 0
     - 12,872
     - ``q3_closure.rst``
   * - SO8
     - ``3ee4860``
     - release 1.2: make signoff of the three configurations from a clean checkout; the derivative OPEN
     - +24.5
     - 0
     - +1.7
     - 0
     - 0
     - 12,872
     - ``so8_release.rst``
   * - B5
     - ``2eb3319``
     - RTL checks and gate-level runs at 4 and 8 queues: start-up window from the observed start-up; survivors 6
       and 103 of the derivative caught by the flowlet run's departure sweep; 9 and 97 open at both
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``b5_startup_window.rst``
   * - SO9
     - ``977546a``
     - release 1.2: make signoff of the three configurations from a clean checkout, all SIGNOFF PASS; the
       derivative's release and record runs and hand-off views on the same build (figures of the derivative)
     - +24.5
     - 0
     - +1.7
     - 0
     - 0
     - 12,872
     - ``so9_release.rst``
   * - E2
     - ``cb4c005``
     - status ECO on the 1.1 database: 103 cells added, none removed or moved, 215 nets routed again, the flags in
       chain 4; ``--record`` run SIGNOFF PASS (figures of sign-off)
     - +37.5
     - 0
     - +3.9
     - 0
     - 0
     - 8,484
     - ``e2_status_eco.rst``
   * - SO10
     - ``3dc635f``
     - release 1.3: make signoff of the four configurations from a clean checkout, all SIGNOFF PASS; the status
       ECO's release and record runs and hand-off views on the same build (figures of the status ECO)
     - +37.5
     - 0
     - +3.9
     - 0
     - 0
     - 8,484
     - ``so10_release.rst``
   * - T1
     - ``ce6fe86``
     - 1 GHz grade trial: the 1.3 routing timed at 1,000 ps (748 failing endpoints in 21 cones on sign-off's
       parasitics, WNS -74.1 ps), synthesis at 1,000 ps, outline, placement with chains (figures of the placement)
     - +9.7
     - 0
     - n/a
     - n/a
     - n/a
     - n/a
     - ``t1_grade_trial.rst``
   * - T2
     - ``ce6fe86``
     - 1 GHz grade closure: synthesis at 1,000 ps and the block's flow close every cone in one attempt; detailed
       route, repair, GDS (figures of the repair stage)
     - +16.8
     - 0
     - +6.2
     - 0
     - 0
     - n/a
     - ``t2_grade_closure.rst``
   * - SO11
     - ``c514830``
     - 1 GHz grade, whole sign-off on T2's layout: every check passed but ``record`` (no row yet); SO12 at
       ``3082078`` with ``--record``, SIGNOFF PASS (figures of sign-off)
     - +24.0
     - 0
     - +6.4
     - 0
     - 0
     - 8,584
     - ``so11_grade_first_signoff.rst``
   * - SO13
     - ``4dada9e``
     - make signoff of the five configurations from a clean checkout, the 1 GHz grade added, all SIGNOFF PASS, every
       DEF byte for byte as before (figures of the grade)
     - +24.0
     - 0
     - +6.4
     - 0
     - 0
     - 8,584
     - ``so13_signoff_five.rst``
   * - T3
     - ``d5e36d7``
     - 1 GHz grade's clk skew at FF: quarter buffers on the macro branch, banks on the root; clk skew at FF 69.9 to
       39.7 ps routed, kept, and signed off whole with ``--record`` (SIGNOFF PASS, sign-off +51.1 ps setup, +5.8 ps
       hold); figures of the repair stage
     - +44.4
     - 0
     - +5.5
     - 0
     - 0
     - 8,592
     - ``t3_grade_skew.rst``
   * - SO14
     - ``fc2fac8``
     - release 1.4: make signoff of the five configurations from a clean checkout, all SIGNOFF PASS, the released
       DEFs byte for byte; the grade's release run, ``--record`` and hand-off views on the same build (figures of the
       grade)
     - +51.1
     - 0
     - +5.8
     - 0
     - 0
     - 8,592
     - ``so14_release.rst``
   * - F2
     - ``fa9bb4b``
     - order and latency mend: five faults mended as the patch set ``eco/mend_*.patch``; each case fails without
       the RTL mend (``make mend_before``) and passes with it; bench, coverage, mutants and Murphi models
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``f2_order_mend.rst``
   * - SO15
     - ``7ad3ad9``
     - release 1.5 of the block: the three mended layouts from synthesis, each signed off whole with ``--record``,
       ``make signoff`` of all three on a clean clone, all SIGNOFF PASS, and the block's release run (figures of the
       block)
     - +30.5
     - 0
     - +5.7
     - 0
     - 0
     - 8,687
     - ``so15_mend_signoff.rst``
   * - F3
     - ``9bf28d4``
     - slot claim and lane: the patch set ``eco/admission_*.patch``; four latency cases fail without the RTL change
       (``make admission_before``) and give 8 cycles with it; bench, coverage and mutants of the block and the
       derivative
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``f3_slot_claim.rst``
   * - SO16
     - ``9bf28d4``
     - layouts of ``37eabec`` with the slot claim and lane, rebuilt byte for byte in a clean clone; whole sign-off
       with ``--record`` of the block (SIGNOFF FAIL: faults, the clean tree-stage skew check) and the grade
       (SIGNOFF PASS; its cell-count target fails by 48 cells); the derivative not run (figures of the block)
     - +56.5
     - 0
     - +4.1
     - 0
     - 0
     - 8,745
     - ``so16_slot_claim_signoff.rst``
   * - C16
     - ``9bf28d4``
     - ``.ci/run`` on a clean clone: failed at ``equiv_bad``, an inconclusive proof on the swapped gate; with the
       gate taken from the cone of ``deq_valid`` (``3b6b0d8``) that target and the rest of ``make ci`` passed
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``so16_slot_claim_signoff.rst``
   * - SO17
     - ``ef5f4b9``
     - layouts with the block's quarter buffers and the derivative's hold repair in the grade (``4663bfc``) and
       after routing (``ef5f4b9``), rebuilt byte for byte in a clean clone; whole sign-off with ``--record`` of all
       three, each SIGNOFF PASS with every project check passing; the block's ``--release`` run on a clean clone of
       ``28550e9`` passed with nothing open (figures of the block)
     - +22.9
     - 0
     - +4.9
     - 0
     - 0
     - 8,735
     - ``so17_clock_plan_signoff.rst``
   * - C17
     - ``ef5f4b9``
     - ``.ci/run`` on a clean clone with HOME unset, niced beside the derivative's sign-off run: passed, 2,190 s
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``so17_clock_plan_signoff.rst``
