.. ----------------------------------------------------------------------------
.. 09_reroute.rst  Detailed route restarted on the routed database
.. ----------------------------------------------------------------------------

===================================================
R9: Detailed Route Restarted on the Routed Database
===================================================

1 Setup
=======

Every detailed route started on the routed database of R9 stopped with
DRT-1231, which blocked both the antenna stage and the ECO stage. The trials
below ran on a copy of that database (commit 07cb2a4 of the route, no fill,
no diode), with four threads each, while other jobs shared the machine.
Their times are elapsed times under that load.

2 The Stop
==========

A route with one iteration and no edit stopped 2 min 40 s after it started,
in the first iteration, on the two pins that had stopped the ECO stage:

::

   [INFO DRT-0195] Start 0th optimization iteration.
   [ERROR DRT-1231] Pin u_cascade/far_sample\[90\]$_DFFE_PN0P_/RESET_B does not have access point
   [ERROR DRT-1231] Pin u_farrow_lane_1/a1_1\[5\]$_DFF_PN0_/RESET_B does not have access point
   trial: detailed_route rc 1 msg DRT-1231 after 160 s

The database holds three preferred access points on each of these pins, the
same as on every other ``sdfrtp`` RESET_B pin (7,329 pins). Pin access
computed again by the route itself found the same two pins after 14 min 16 s
of pin access, and ``-no_pin_access`` found them too, so the access points
are not the cause.

3 Cause
=======

The RESET_B pin of ``sdfrtp`` has two li1 ports and a met1 strap between
them that ends at x = 10.175 um in the cell. The pin's three access points
lie at x = 6.59 and 10.03 um (li1) and 9.89 um (met1). Where a cell stands
22 sites (10.12 um) west of a gcell line, the line crosses the strap 55 nm
before its east end, and every access point lies west of it. The reset
wire of ``far_sample[90]`` leaves the pin eastward along the strap on met1,
and the router split it at that line when it last routed the gcell there:

::

   NEW met1 ( 1352170 684590 0 ) ( 1352400 * )      pin at 1352170, gcell line 196 at 1352400
   NEW met1 ( 1352400 684590 0 ) ( 1358150 * )      on to the via to met2

The route that starts on a saved database thus finds, in the gcell east of
the line, a wire that touches a pin with no access point in that gcell, and
stops. All eleven pins that stopped the R9 routes have this shape, each cut
at 10.12 um. Ten of them lie on gcell lines that are multiples of seven
(lines 91 to 336), which matches the boundaries of the first iteration's
worker tiles. The eleventh (``far_sample[65]``, line 244) stopped the fifth
iteration of the fourth antenna attempt, whose tiles are offset.

Destroying the named nets and routing again (section 7 of R9's record)
freed only the pins that the router had reached before it stopped. A stop
ends the iteration, so each attempt found the next few pins of the same
kind, not new faults.

A scan of the saved database for such pins counts 409 pins on 198 nets
whose wire touches a part of the pin that lies in a gcell without any of its
access points. They are shown below by cell.

============================  ====  ==================================================
Cell                          Pins  Pin
============================  ====  ==================================================
``sdfrtp_1``                  389   RESET_B
``sdfrtp_2``                  20    RESET_B
``sdfrtp_4``                  5     RESET_B
``mux4_2``                    12    S0
``sdfstp_1``, ``sdfstp_4``    4     SET_B
``sdlclkp_4``                 1     CLK (``clk_out``)
============================  ====  ==================================================

Of these, 226 are the cut at 10.12 um, and 34 of those lie on the first
iteration's tile boundaries. The others are cut by a horizontal gcell line
or at other places. Whether the router stops on these others has not been
shown, since none of them stopped a route.

Why the first route, which made these wires, did not stop on them has not
been found. The router's source is not installed on this machine.

4 Trials
========

Each trial started from the unchanged routed database. The trials and their
results are listed below.

=====  ============================================  ==========  ============================================
Trial  Run                                           Time        Result
=====  ============================================  ==========  ============================================
t1     one iteration, ``-no_pin_access``             2 min 40 s  DRT-1231 on the two pins of section 2
t2     one iteration, pin access computed again      17 min      DRT-1231 on the same two pins
t3     wires of the 198 scanned nets destroyed       6 min 2 s   first iteration passed with 3,608 violations
       first, one iteration, ``-no_pin_access``                  and no stop (stopped by hand in the second)
t5     as t3, to the end (64 iterations)                         did not finish, no result
t6     the scan of ``flow/reroute.tcl`` alone        28 s        the same 198 nets as the first scan
t7     ``repair_antennas`` with the placed cells     3 min 35 s  3,611 diodes, no placed cell moved,
       locked                                                    ``check_placement`` clean
ant    ``flow/antenna.tcl``                                      did not finish, no result
eco    ``flow/eco.tcl`` (repair phase)                           did not finish, no result
=====  ============================================  ==========  ============================================

5 Fix
=====

``flow/reroute.tcl`` now scans the database before each incremental route.
Every pin of a routed net whose shapes on the routing layers span more than
one gcell is checked, part by part, against the gcells of its preferred
access points. Where the net's wire touches a part that has none, the wire
of that net is destroyed, and the route connects the net again from its kept
guides. The retry on DRT-1231 stays as a last resort, for at most three
attempts. The scan reads the access points that the database holds, so a
cell whose access points the new route chooses differently is not covered.

``flow/antenna.tcl`` locks the placed cells while ``repair_antennas``
legalizes its diodes and frees them after, so that only diodes are placed
and no routed cell moves. ``flow/eco.tcl`` is unchanged, since it routes
through the same procedure.

The stages that route again on a routed database were first run in full on
the routed database of R10, whose record gives their results.

6 Not Run or Open
=================

The following were not tried:

- antenna repair and ECO in the session of the first detailed route, which
  would cost a full route (2 h on twelve threads) to test;
- destroying every signal wire and routing again from the kept guides;
- the ``pin_access`` command on its own ahead of the route (the route's own
  pin access of t2 gave the same points as the database);
- moving the gcell grid, which would put the tile boundaries elsewhere but
  leave the guides off the grid.

The extraction phase of the ECO stage was not run again. The ECO trial read
R9's SPEF of the same database.
