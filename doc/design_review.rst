.. ----------------------------------------------------------------------------
.. design_review.rst  Review findings on the plan and their cover
.. ----------------------------------------------------------------------------

=========================
Tonopah-SRC Design Review
=========================

1 Findings
==========

The plan was reviewed against the requirements before any design work, by
working concrete cases through it. Each finding below has a failing case, a
severity, the fix taken into the specification and the test or run that
covers it. The status column says whether that test has run on the design
and what it showed. The bench figures come from commit 95948bb.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 30 20 7

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - DR-1
     - A reset of one FIFO side left the other side reading zero, stale or
       repeated words.
     - high
     - Both sides clear their pointers; the side that is not reset blocks
       transfers first and clears synchronously, and the read side stages
       each word for three clocks so a copy disturbed by ``rst_sample_n`` is
       dropped (specification 4.4).
     - ``test=resets`` with unread words, ``rst_sample_n`` and a one-period
       ``rst_out_n``, ready high in the first cycle after release
     - passes on RTL
   * - DR-2
     - A reset during a stop opened the gate on a disturbed clock.
     - high
     - The controller resets into STOPPED and the sample domain waits for a
       ring restart (specification 4.1).
     - ``test=stops`` resets during stops, clock halted and pulsing
     - passes on RTL
   * - DR-3
     - Waiting for a whole word made latency depend on word position (21
       clocks at D = 4, r = 0.5).
     - high
     - Samples are written straight into their FIFO lane; 13 clocks planned.
     - latency script at D = 2 and 4, r = 0.5, 0.75, 1.0, RTL and netlist
     - 12 clocks on RTL and on the R9 final netlist
   * - DR-4
     - The step could not hold r = 0.5 in 32 bits and could load half-written.
     - high
     - Unsigned 2.30 step; configuration loaded only at a ring restart
       commit.
     - ``test=settings`` at both ends; ``test=stops`` west stop between
       configuration writes
     - passes on RTL
   * - DR-5
     - A ring reset cleared a stop bit and opened the output gate.
     - medium
     - Stop and restart are handshaked commands; a ring reset leaves the
       targets' flags.
     - ``test=resets`` ring reset with both domains stopped
     - passes on RTL
   * - DR-6
     - A Horner multiply-add did not fit one cycle at ss.
     - medium
     - Phase pipeline ahead of the data; three lane stages with one
       multiplier array each.
     - placed timing at ss within 5% of the period
     - +0.018 ns placed (R5); -0.309 ns at sign-off (R9), on a
       configuration-to-bank-address path; +0.152 ns at sign-off (R10);
       +0.149 ns at sign-off (R11), met
   * - DR-7
     - The sample tree might not reach the east end within 3.5 ns.
     - medium
     - East units packed against the bank array; scripted trunk from a root
       gate at the domain's centre, fed from the port by repeaters
       (specification 6.3).
     - trial clock tree at placement, insertion delay and skew script
     - sample tree 2.951 to 3.719 ns, 0.768 ns skew at ss (R9); 2.694 to
       3.323 ns, 0.629 ns skew at ss (R10); 2.697 to 3.238 ns, 0.541 ns
       skew at ss (R11), on the sign-off parasitics, estimates; met
   * - DR-8
     - The floorplan did not fit as drawn and the read address pins faced away
       from the read data.
     - medium
     - 595, 1,559 and 595 um regions, 260 um central channel, read address
       registers beside ``addr1``.
     - floorplan check in CI; global route overflow
     - check passes; no overflow after moving antenna repair, detailed
       route clean (R8, R9); sign-off routing and DRC clean (R9)
   * - DR-9
     - CI could not finish in 20 minutes with a flat block of this size.
     - medium
     - Independent CI parts run in parallel; CI placement without the
       timing-driven and routability-driven modes.
     - CI time of the first full-size landing
     - 20 min with coverage and mutants (34c9e87)
   * - DR-10
     - Two stages wrote one bank in the same clock at D = 64 and 128.
     - high
     - Stage s writes only on clocks congruent to 2^(s-1) - 1 modulo 2^s,
       with a write register and forwarding.
     - one-write assertion in ``history_bank``; bit-exact D = 16 to 128 over
       1,000 frames of D = 128
     - passes on RTL
   * - DR-11
     - The last stage's slot split, partial sum and rotation were wrong.
     - medium
     - Split by pairs, own partial sum, rotation by output count modulo 12.
     - impulse and random bit-exact runs at D = 8, 16 and 128
     - passes on RTL
   * - DR-12
     - The discarded-word count could not cross correctly.
     - medium
     - Gray count in the sample domain, synchronized into the ring domain.
     - ``test=backpressure`` with an output stop of 1,000 clocks
     - passes on RTL

2 Second Review
===============

A second reading of the plan against the requirements found the cases below.
Each is answered in the specification.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 30 20 7

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - SR-1
     - A left-over acknowledge from a ring stop let the converter disturb the
       clock while the gate was open during a restart.
     - high
     - The acknowledge falls before the gate opens, only at an edge with no
       request, and the gate opens only if none has appeared
       (specification 4.1).
     - ``test=stops`` request raised while the acknowledge is high, clock
       disturbed right after
     - passes on RTL
   * - SR-2
     - An asynchronous pointer clear in the running FIFO side could present a
       stale word.
     - high
     - The running side blocks first and clears synchronously; three-flop
       pointer synchronizers (specification 4.4).
     - ``test=resets``; crossings check
     - passes on RTL
   * - SR-3
     - Overlapping stops or a sample reset restarted with the wrong D and step.
     - medium
     - Configuration loaded at the ring restart commit; the sample domain
       stays stopped after its reset until a ring restart.
     - ``test=stops`` overlapping stops with a configuration change;
       ``test=resets``
     - passes on RTL
   * - SR-4
     - ``smp_stop_ack`` seemed to have 0.26 ns for its flop and buffer.
     - medium
     - None needed: port budgets count from the mean clock arrival at the
       registers, so the flop keeps about 3.7 ns.
     - sign-off port timing of ``smp_stop_ack`` at ss
     - +1.449 ns at ss (R9)
   * - SR-5
     - A ring command during a recalibration changed controller state on
       runt pulses.
     - medium
     - Every register a command can change is disabled while
       ``smp_stop_req`` is high.
     - ``test=stops`` ring commands while the clock is stopped
     - passes on RTL

3 Clock Plan Review
===================

The clock plan was revised after run R9 (specification 6.3) and read again
against the requirements alone, with budgets recomputed from the cell library
and the wire model. It was read once more after run R11 added the ECO step
that moves late flops (CR-5 to CR-10). The cases below were found.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 30 20 7

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - CR-1
     - Twenty output or ring sinks spread over a 90 um box load a leaf with
       137 fF, which gives 154 ps of clock slew at tt against 150 ps.
     - medium
     - Output and ring clusters are held to 60 um (108 fF and 126 ps).
     - sign-off clock pin slew at tt
     - 132.7 ps worst clock pin slew at tt at sign-off (R10 and R11)
   * - CR-2
     - A lifted inner column can end 0.18 ns after the outer ones, and a
       spine with three taps adds 0.05 ns, which takes the planned 3.29 ns
       to 3.52 ns before extraction.
     - medium
     - None in the plan. The tree is judged by the clock report at the tree
       stage and on the sign-off parasitics, and the lift rule stands unless
       that report misses.
     - ``clock-report`` at the tree stage and ``clock-report-final``
     - 3.097 ns, 0.297 ns skew at the tree stage; 3.323 ns, 0.629 ns skew on
       the sign-off parasitics (R10, estimates), skew over; 3.238 ns,
       0.541 ns after the ECO of CR-5 (R11, estimates)
   * - CR-3
     - The west inputs' capture flops are clocked at up to 3.38 ns at ss
       against a 0.6 ns minimum input delay, a hold miss of 2.7 ns.
     - none
     - No fault. The port budgets count from the mean clock arrival at the
       port registers (Tonopah-SRC Interface Specification, section 1),
       so the tree's latency is not a hold miss at the port.
     - sign-off hold at ff in both modes
     - hold +0.092 ns at ff in both modes at sign-off (R10 and R11)
   * - CR-4
     - The SRAM view characterizes its clock pins only up to 40 ps of slew,
       while the tree gives them about 110 ps at tt, so the timer
       extrapolates.
     - low
     - None. Figures at the SRAM clock pins are marked as estimates, as
       every figure on the typical-only SRAM view is.
     - none
     - open
   * - CR-5
     - Leaves and branches are cut from a column's sinks by location alone,
       so one branch can feed leaves on both sides of a bank. On R10 a
       branch above bank 1 fed a leaf 424 um below it through 1.36 mm of
       routed wire round the bank (306 fF, 0.615 ns), and its five flops
       set the domain's latest arrival, 0.33 ns after the tree stage's
       estimate, which draws the net across the bank.
     - medium
     - Release 1.0: the ECO stage moves every flop that arrives more than
       0.55 ns after the domain's earliest sink to the nearest leaf that
       arrives early enough (run record R11). Release 1.1: the tree stage
       cuts leaves and branches inside zones that no bank halo crosses
       (specification 6.3.1), and the ECO step stays as a guard.
     - ``clock-report-final``, the tree's nets against their estimates at
       global route
     - 0.541 ns skew at ss on the sign-off parasitics (R11, estimate). On
       R10's placement at global route, 0 leaf or branch nets across a halo
       against 14, and 0.319 ns skew at ss against 0.468 ns (R13, clock
       report with the kit's wire model). On the 1.1 placement at global
       route, 0.506 ns and a latest sink at 3.496 ns (R14, flow's wire
       model), from a tap net that drops through the gap between banks 1
       and 2 and was routed 1,759 um against 805 um. Open.
   * - CR-6
     - The ECO step picks the nearest leaf that arrives early enough, which
       at ss can be a free-running sample leaf (about 2.97 ns). A gated flop
       moved there would keep clocking through a stop.
     - medium
     - A flop moves only to a leaf below the same gate or port as its own
       leaf (``flow/skew.tcl``). The five flops moved in R11 stayed below the
       sample gate.
     - the ECO step run again on the R10 routed database with the rule:
       the same five moves; gate-level stop and restart test at sign-off
     - same moves; the clock root of each moved flop traced to
       ``u_smp_gate`` in the R11 final database
   * - CR-7
     - The ECO step bounds a target leaf by its count of loads only. A leaf
       near 90 fF that takes a flop 200 um away gains about 47 fF and would
       reach about 154 ps of clock slew at tt.
     - low
     - A leaf takes at most two moved flops, each within 150 um. The
       sign-off clock pin slew check judges the result.
     - sign-off clock pin slew at tt
     - 132.7 ps at tt (R11), on a flop that was not moved
   * - CR-8
     - Skew with the 5% derate applied (late on the latest sink, early on
       the earliest) exceeds 0.6 ns.
     - low
     - Skew is defined without derate, as insertion delay is (specification
       6.3); the derates belong to the timing checks.
     - none
     - specification corrected
   * - CR-9
     - The output and ring budget left out the port stage (0.146 ns), so
       five levels after the gate would reach 3.06 ns, over 3.0 ns.
     - low
     - Text corrected to four levels. The trees need three.
     - ``clock-report-final``
     - 1.612 and 1.398 ns at ss (R11)
   * - CR-10
     - A lifted column ending 0.18 ns after a budget path at its limits
       reaches 3.473 ns, which leaves 0.027 ns for extraction, not 0.12 ns.
     - low
     - Text corrected. The tree is judged on extracted parasitics.
     - ``clock-report-final``
     - 3.238 ns at ss (R11, estimate)

4 Spare Cell Review
===================

The spare-cell plan (specification 6.6) was read against the requirements
alone before the spares were built into the flow. The cases below were
found. The statuses give what the flow and its checks show.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 30 20 7

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - SP-1
     - A spare flop that takes the clock net of the nearest register can
       land on a free-running clock ahead of a domain's root gate, or in a
       domain other than the one an ECO needs.
     - high
     - A spare flop joins the gated clock of the nearest register behind a
       domain's root clock gate, never a free-running clock. An ECO that
       needs another domain moves the clock pin in metal.
     - spare check, clock pin on a design clock net
     - 130 clusters on the sample clock, 3 on the output clock and 4 on the
       ring clock at insertion (R19). A minimum count of flops for each domain at
       each crossing is not planned.
   * - SP-2
     - A spare flop used by an ECO is in no scan chain, and its reset is
       held by a tie, not by its domain's reset.
     - medium
     - None in the plan. The ECO joins the reset pin to the domain reset in
       metal, and the few flops an ECO uses stay out of the chains.
     - none
     - open, accepted
   * - SP-3
     - The reach is a straight line to a cluster's centroid, and a route
       along the tracks to a spare can be 1.4 times as long.
     - medium
     - None in the plan. A cluster spans about 18 um, so every kind lies
       within about 10 um of the centroid.
     - spare check on the final database
     - open, accepted
   * - SP-4
     - One reset flop and one set flop in a cluster give a register of four
       bits only from about five clusters, and no delay cell is provided
       for a hold repair.
     - medium
     - None in the plan. The share of 2% allows ten cells in each of the
       135 clusters that the reach needs.
     - none
     - open, accepted
   * - SP-5
     - Which layers a metal-only change may alter is not stated.
     - medium
     - Stated in the specification. Layers up to and including li1 are
       kept, and a change moves, resizes and adds no cell.
     - none until a trial ECO
     - specification corrected, no trial ECO run
   * - SP-6
     - A spare flop carries no dont_touch, so repair could resize or remove
       it.
     - medium
     - None in the plan, since the tree builder stops on a dont_touch sink.
       The spare check on the final database counts the whole mix in every
       cluster.
     - ``spare-check-final``
     - every cluster with the whole mix on the R19 final database
   * - SP-7
     - The spares' unloaded outputs, constant inputs and held resets reach
       sign-off items other than the unclocked-register check.
     - medium
     - The spare flops are clocked, and the whole sign-off judges the rest.
     - sign-off
     - R19 sign-off with the spares passed at commit 81286c0, and R20
       sign-off from clean checkouts at 81286c0 and 15b34b8. The release
       bars were not run on R19 or R20.
   * - SP-8
     - An ECO route of several hundred microns ending on a small spare gate
       can break the antenna rule after the base layers are frozen.
     - low
     - None in the plan. The ECO's own antenna check judges each change.
     - antenna check of the ECO's sign-off
     - open, accepted
   * - SP-9
     - One tie output drives 23 spare pins.
     - low
     - None. Neither the cell library nor the constraints set a fanout
       limit, and sign-off's slew and capacitance checks judge the net.
     - sign-off slew and capacitance
     - 19 of 19 electrical items passed (R19, R20). Slew, capacitance and
       fanout passed in both modes at every corner.
   * - SP-10
     - The share is counted on about 65,000 logic cells, not the 38,000 of
       the first estimate.
     - low
     - The specification counts the logic cells of the global placement,
       which is what an ECO draws on.
     - ``spare-check`` share item
     - 1,370 spares, 2.11% of 65,039 logic cells at insertion and 2.03%
       of 67,603 on the final database (R19)
