E2: status flags as a functional ECO on the 1.1 layout
======================================================

``make status_eco THREADS=8`` at commit ``cb4c005`` starts from the recovered database of release 1.1 (DEF sha256
``db4fca54...``) and writes ``build/thirlmere_lag/status/``. The stage script is
``flow/thirlmere_lag/status_eco.tcl``, and the stage with its GDS merge took about a minute and a half. Its DEF has
sha256 ``3e4dfc2c...``. The sign-off figures below come from the ``--record`` run of the same build, which gave
SIGNOFF PASS (30 passed) in 25 minutes. Every timing, clock and power figure rests on the abstract, typical-only SRAM
views and is an estimate.

What the stage does
-------------------

The patched synthesis (``make status_synth``) is the source of the change. Its register-file flops and clock gates
that the 1.1 layout lacks are the nine flags and ``u_reg_file.u_status_gate.u_icg``, and the stage stops if it finds
any other. The registers that feed the flags are found in the layout by name: the access fields of
``u_reg_bridge``, ``u_flowlet_decide.event_unreach``, the core reset synchronizer, and for each link the return
pulse, bit 6 of the start-up allowance and the seven count bits of the credit order. Every register of the layout
drives its state from QN, so the new logic takes inverted inputs.

- Access decode: 9 cells give the STATUS write and the inverted STATUS read, and 2 inverters the unreachable event
  and the inverted core reset.
- Credit errors: 4 cells a link rebuild ``credit_error[l]`` from its three registers (32 cells).
- Gate enable: a STATUS write, either event or the core reset (4 cells).
- Each flag: clear, keep and next state (3 cells), and its read term (1 cell), 36 cells in all.
- Read path: each flag's read term joins the old read-mux output in an OR2 in front of its read-data flop. No
  read-mux cell is replaced or removed, so the frozen check has no removed cell to except.
- Clock: the new gate hangs on ``clknet_leaf_81_clk``, the ungated net that feeds the read-data gate, and the nine
  flags hang on its output. No other sink moves.

The new cells are seeded beside the read-data flops and at the centre of what they connect to, and legalised with
every 1.1 cell locked. The largest move was 4.5 um. The nine flags join chain 4 between
``u_reg_bridge.u_request_sync.stage1`` and ``u_reg_file.g_counter[20].count[25]``, the clk-chain gap where they add the
least wire (2.1 um over the old hop), in place order from the first. Chain 0, the reg_clk chain, is never a candidate.

.. list-table:: Chain lengths
   :header-rows: 1

   * - chain
     - clock
     - 1.1
     - 1.3
   * - 0
     - reg_clk
     - 82
     - 82
   * - 1, 2, 3, 5, 6
     - clk
     - 1,602 each
     - 1,602 each
   * - 4
     - clk
     - 1,603
     - 1,612
   * - 7
     - clk
     - 1,603
     - 1,603

Hold on the new paths is judged at 6 ps in the session. The first route left one end under it, the scan input of
``credit_error_flag[0]`` behind the synchronizer's first stage at 5.6 ps (FF), and one BUFx2 went in front of it. The
second round found every new end at 15.1 ps or more.

Two trials came before the committed stage. With the ICGx1 that synthesis chose, the flags' clock arrived 34 ps after
every other flop at SS, and the clk skew at SS rose from 52.9 to 86.9 ps, over the 80 ps target. With the read-data
gate's own cell (ICGx8DC) the extra 5.9 fF on the shared leaf net delayed the read-data flops' clock and took a scan
hop into ``read_data[8]`` to 2.9 ps in the session, under 1.1's worst of 4.6 ps. The stage now takes the cell of the
register-file gate whose load is nearest nine flops (ICGx2, from a module-mask gate with eight), which leaves every
old end's hold as it was.

Cells and nets
--------------

.. list-table::
   :header-rows: 1

   * - figure
     - E2
   * - cells added
     - 103 (9 SDFHx1, 1 ICGx2, 92 logic cells, 1 hold buffer)
   * - cells removed, moved, resized
     - 0, 0, 0
   * - nets routed again
     - 215 (sign-off's count; 211 in the stage)
   * - added cells' area
     - 11.82 um2
   * - router violations after the ECO route
     - 0

The configuration's goal bounds the added cells at 120 and their area at 14.04 um2, from the patched synthesis: 10
new registers and 79 cells of fan-in (``make status_cone``), two read-path cells a flag, and 13 hold buffers.

Before and after
----------------

Sign-off figures, 1.1 from run SO7 and 1.3 from this build's ``--record`` run; skew and insertion from ``make
check_targets``.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.1
     - 1.3
   * - setup, SS
     - +37.5 ps
     - +37.5 ps
   * - hold, SS / FF
     - +15.3 / +3.9 ps
     - +15.3 / +3.9 ps
   * - hold at the new ends, SS / FF (``make status_new_paths``)
     - none
     - +52.1 / +15.6 ps
   * - clk skew, SS / FF
     - 52.9 / 46.5 ps
     - 58.6 / 46.5 ps
   * - clk insertion, SS / FF
     - 276.3 / 195.8 ps
     - 282.2 / 195.8 ps
   * - power
     - 156.905 mW
     - 156.913 mW
   * - cell area
     - 8,471.72 um2
     - 8,483.55 um2
   * - static IR drop
     - 1.43%
     - 1.43%

The flags are now the latest flops at SS, 5.9 ps after the former latest. ``make status_new_paths`` reads hold and
setup at the 29 new ends in one session a mode and corner with the sign-off run's parasitics. The worst hold is
15.57 ps at FF on the scan input of ``credit_error_flag[0]``, over the 4 ps limit, and the worst at SS is 52.1 ps.

Checks
------

- ``make status_equiv``: the routed netlist is equivalent to the patched synthesis ("Verdict: EQUIVALENT (exit 0)").
- Sign-off ``frozen``: 6 of 6, with the gate and the nine flags excepted from the clock tree.
- ``make layout_checks LAYOUT_STAGE=status``: every chain shifts on the ECO's netlist (chain 4 at 1,612), no control
  output is unknown, every target passes, and the LEF check passes.
- The ECO fault (the flags' gate on the read-data gate's output) was caught by the sign-off ``equiv`` check: "9 of
  11311 registers' next states differ from the synthesised netlist: u_reg_file.credit_error_flag[0], ...".

Not done: the router left the wires of the 215 changed nets to its own choice, and no comparison of the old and
new wiring by layer was made.
