Hold repair by class
--------------------

The clean build of the previous run carried 6,309 hold buffers, about 9% of
its placed cells, with a tree of about 30 ps of skew. Each repair stage now
writes ``hold_buffers_STAGE.rpt`` and a list of the buffers into the build's
reports. The buffers are found by the repair's names (``hold`` and a number)
and classed by the worst early path through each: from an input port, from a
register to the next flop's SI (scan shift), from or into a macro pin, and the
rest (register to register). The same script on a build of the flow as it
stood, which repeats the DEF of the clean build, gave:

::

    class                   present    added   area_um2
    input_ports                2051       77      176.7
    scan_shift                 2862      686      225.8
    register_to_register       1102      319       84.9
    macro_pins                  294       44       23.2
    total                      6309     1126      510.5

Scan shift paths. The chains were stitched by location before the tree, so
only 2,800 of the 12,331 QN to SI connections had both flops on one clock net.
On placement estimates before the tree's repair, the least hold slack of those
was 10.5 ps, while 1,420 of the others were under 10 ps and 347 were negative.
The unit gates stand at the clock root, so two flops of different units share
almost no clock path, and the 5% derates count on nearly all of it. The
chains are now stitched again after the tree (stage ``scan_order``). The walk
goes down the tree, takes the flops of each clock net together, nearest
neighbour first, and visits the latest branch first. It is then cut into 16
chains of 772 flops, and the port buffers of ``scan_in`` and ``scan_out`` are
kept. The chains leave a clock net 1,603 times, 1,087 of them onto a net
that the placement estimates clock no later. The shift paths now take 14 hold
buffers.

Margins. The flow kept 10 ps of hold after the tree and at global route, and
6 ps in the ECO, on top of the 10 ps hold uncertainty of the specification.
Of the 5,173 endpoints under 10 ps before the tree's repair, 2,914 met hold. In the clean build the placement estimates read hold 15 ps better than
the global routes (10.0 ps after the tree's repair, -5.5 ps on the global
routes before theirs), so a margin after the tree buys nothing. Sign-off read
hold at most 2.3 ps below the router's extraction in earlier runs. The tree's
repair now keeps no margin, and the repair at global route and the ECO keep
3 ps. In the final build the router's extraction read 8.8 ps after global
route had repaired to 7.5 ps, so the ECO found nothing to mend, and sign-off
read 8.6 ps.

Input ports. Input budgets count from the mean clock arrival, and the hold
check takes the early arrival at the reference register against the late
arrival at the port register, with no common path to credit. At the slow
corner that alone is about 30 ps, and a path from a port then needs about
45 ps. Before the repair, 775 registers missed hold from an input port by
28 ps (median) and sat at 315 ps against a mean late arrival of 322 ps. A
stage that moved them one buffer up their branch was tried and dropped (see
below). The delay cells HB2xp67 to HB4xp67, which the crowded pattern bars
elsewhere, are now free to the hold repair. One HB4xp67 delays as much as about
2.6 BUFx2 at 1.4 times the area. The input ports take 1,195 buffers and cells
where they took 2,051.

Macro pins. The macros ask 50 ps of hold at every input. In the routed design
of the first build below, the paths into them had 162 ps of setup slack and
those out of them 190 ps of hold slack. Their clocks are now hung 40 ps ahead
of the mean arrival at their unit's registers. The project's insertion delay
check reads 249 to 293 ps at the macro clock pins against 291 to 332 ps at the
flops, and the macro pins take 88 buffers where they took 294.

Register to register. This class is now the largest. Most of it lies on direct
transfers between units, such as the residual banks into the forward lane's
staging (466 buffers in the first build below), the quantizer intake into the
inverse lane's staging (427) and the coefficient table into the lanes' middle
registers (185). Their clock paths part at the unit gates beside the root, so
the common path credit is 7.2 ps and the derates count on the rest of the
tree. The unit gates stand there for the parked power, and the class is left
as it is.

.. list-table::
   :header-rows: 1

   * - class
     - before, tree
     - before, global route
     - before, ECO
     - after, tree
     - after, global route
     - after, ECO
   * - input ports
     - 1,844
     - +130
     - +77
     - 778
     - +417
     - +0
   * - scan shift
     - 1,509
     - +681
     - +686
     - 3
     - +11
     - +0
   * - register to register
     - 341
     - +428
     - +319
     - 419
     - +659
     - +0
   * - macro pins
     - 86
     - +164
     - +44
     - 17
     - +71
     - +0
   * - total
     - 3,780
     - 5,183
     - 6,309
     - 1,217
     - 2,375
     - 2,375

Each stage's column gives the buffers added there, and the total row the
buffers in the design after it (a few buffers change class between stages).

.. list-table::
   :header-rows: 1

   * - build
     - change
     - hold buffers, routed
     - setup WNS (ps)
     - hold WNS (ps)
   * - before
     - the flow as it stood
     - 6,309
     - 58.1
     - 10.7
   * - first
     - chains stitched after the tree, port registers one buffer earlier, margins 0, 3 and 3 ps
     - 3,154
     - 42.7
     - 8.4
   * - second
     - as the first, with port registers moved only below a clock buffer (3 moved)
     - 3,306
     - 24.3
     - 5.7
   * - third
     - the first with the macro clocks ahead and the delay cells (not signed off)
     - 2,104
     - 61.1
     - 7.4
   * - fourth
     - the third without the early port registers
     - 2,375
     - 81.6
     - 8.8
   * - fifth
     - the third with the clock gates sized for slew
     - 2,433
     - 35.7
     - 8.1

Setup and hold are the flow's own figures after the ECO (slow and fast
corner). The port registers of the first build were hung on their
register-group gate, which drives the leaf buffers. They came only about 10
of the 32 ps earlier, because the gate slowed with the added load, and
sign-off failed the clock slew:

::

    fail slew/func/TT: 66.992 ps (at most 60), u_residual_in.u_intake.head_data[65]$_DFFE_PP_/CLK; 11 of 12352 pins over

Sizing each gate until the edges met the tree's slew limit (the fifth build)
took back the moves on the slowest nets and left more buffers than the fourth
build. A copy of the gate for the moved registers alone, tried on the tree's
database only, brought them about 5 ps earlier, since the wire to the spread
registers takes the time. The fourth build is the result.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - hold buffers, routed
     - 6,309 (510.5 um2)
     - 2,375 (183.8 um2)
   * - cell and macro area (um2)
     - 15,024
     - 14,725
   * - setup slack at SS, sign-off (ps)
     - 63.6
     - 88.1
   * - hold slack at SS, sign-off (ps)
     - 36.6
     - 29.0
   * - hold slack at FF, sign-off (ps)
     - 10.5
     - 8.6
   * - insertion delay at SS, worst flop (ps)
     - 332.8
     - 331.5
   * - standard-cell power, busy (mW)
     - 32.334
     - 32.311
   * - standard-cell power, parked (mW)
     - 1.361
     - 1.360
   * - parked against busy
     - 4.2%
     - 4.2%

The sign-off figures come from the groups slack, electrical and clocks, which
passed on the new build, with 22 ps of skew at port registers (at most 50),
34 ps of clock skew and 29.9 ps of clock slew at the typical corner. The
before column takes its setup and hold from a run of slack and electrical on
the build of the flow as it stood, which was stopped in the clocks group, and
its insertion from the clean build, whose DEF it repeats. Power comes from the
project's own idle power check on each build. The hold buffers took little of
it: the standard cells drew 0.02 mW less while busy with 3,934 fewer of them.
The project's scan shift check passed on all 16 chains of the new netlist. A
second build of the same sources in another folder wrote the same DEF and GDS
byte for byte.

Not checked in this run: the other sign-off groups (DRC, LVS, equivalence,
the RTL check and gate simulation among them) on the new netlist, which has
the delay cells and the new chains. The figures that the record check
compares are still those of the clean build. The ECO's hold repair did not
repeat between two builds of the same sources in the first configuration
(181 and 68 buffers from the same routed database), which was not looked
into.
