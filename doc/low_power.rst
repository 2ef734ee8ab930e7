Bullhead-RTE release 4.0 power recovery plan
============================================

Release 4.0 is release 3.1's function at 1.0 GHz in release 3.0's outline and
pins, laid out anew, with the power that does no work taken out at its causes.
Its RTL is the twice-patched RTL of release 3.1 with one more patch,
``eco/rtl_4_0.patch``, and its layout is built by ``make lp-TARGET`` into
``build/compact_lp`` from the compact derivative's stage scripts and
settings, with the changes below. Releases 1.0 to 3.1 are not changed, and
``make signoff`` holds their routed DEF, final netlist and GDS to the
digests in ``runs/release_hashes.txt``.

Targets
-------

.. list-table::
   :header-rows: 1

   * - figure
     - 3.1
     - 4.0 target
   * - standard cells, busy window of the workload, typical corner, extracted parasitics
     - 31.691 mW
     - at most 28.52 mW (90%)
   * - macros' Liberty power, same window
     - 31.471 mW
     - at most 31.471 mW
   * - reads and writes of each macro on the workload
     - see `Macros`_
     - at most 3.1's counts
   * - sign-off ``power_mw`` less the ``macro_mw`` add-ons
     - 69.32 - 6.40 = 62.92 mW
     - below 62.92 mW
   * - every other figure of 3.0 and 3.1
     - as signed off
     - held, with utilization at most 70% after detailed placement

The static IR analysis keeps the specification's macro figures at full
activity (4 mW for each 256x64 bank, 3 mW for each 128x64 buffer). Because
``macro_mw`` is one figure for each macro type, each type's add-on is set
from its least loaded instance, so that every instance carries at least its
figure.

Where the power goes
--------------------

The tables are ``make compact-eco-power-tables`` on the routed 3.1 database:
the busy window of the sustained workload (4,982 cycles), simulated on the
final netlist, with the power of every instance read at the typical corner
with the extracted parasitics, as the own idle-power check reads it. A
register's clock-pin power is its internal power with its data, scan and
output pins held still and its clock pin at its recorded activity; the rest
of its internal power is listed as register internal. The switching power
of a net counts to its driver, so the clock tree rows carry the wires and
the register clock pins that they load.

.. list-table:: Standard cells by class, release 3.1
   :header-rows: 1

   * - class
     - cells
     - mW
     - share
   * - clock tree buffers
     - 1,743
     - 8.035
     - 25.4%
   * - clock gates
     - 1,106
     - 1.279
     - 4.0%
   * - register clock pins
     - 12,353
     - 5.149
     - 16.2%
   * - register internal
     - 12,353
     - 3.504
     - 11.1%
   * - register output nets
     - 12,353
     - 1.774
     - 5.6%
   * - combinational logic
     - 47,082
     - 11.739
     - 37.0%
   * - hold buffers
     - 2,062
     - 0.100
     - 0.3%
   * - spare cells
     - 960
     - 0.091
     - 0.3%
   * - leakage
     -
     - 0.020
     - 0.1%
   * - total
     - 69,147
     - 31.691
     - 100%

.. list-table:: Standard cells by unit, release 3.1, mW
   :header-rows: 1

   * - unit
     - total
     - tree
     - gates
     - register clock
     - register internal
     - register out
     - logic
     - hold
   * - inverse lane, MAC columns
     - 8.281
     - 1.839
     - 0.325
     - 1.563
     - 1.028
     - 0.527
     - 2.998
     - 0.000
   * - forward lane, MAC columns
     - 8.190
     - 1.863
     - 0.327
     - 1.562
     - 1.035
     - 0.494
     - 2.907
     - 0.000
   * - coefficient table and broadcast
     - 5.243
     - 0.970
     - 0.149
     - 0.773
     - 0.503
     - 0.364
     - 2.484
     - 0.000
   * - stream ports
     - 1.719
     - 0.884
     - 0.143
     - 0.207
     - 0.200
     - 0.051
     - 0.208
     - 0.021
   * - forward lane, scaling
     - 0.921
     - 0.036
     - 0.019
     - 0.036
     - 0.074
     - 0.012
     - 0.742
     - 0.000
   * - inverse lane, scaling
     - 0.859
     - 0.037
     - 0.019
     - 0.036
     - 0.070
     - 0.010
     - 0.686
     - 0.000
   * - inverse lane, other
     - 0.793
     - 0.131
     - 0.028
     - 0.128
     - 0.105
     - 0.087
     - 0.273
     - 0.040
   * - forward lane, staging
     - 0.777
     - 0.140
     - 0.033
     - 0.080
     - 0.075
     - 0.037
     - 0.405
     - 0.006
   * - forward lane, other
     - 0.760
     - 0.144
     - 0.028
     - 0.128
     - 0.098
     - 0.091
     - 0.252
     - 0.019
   * - distortion
     - 0.735
     - 0.300
     - 0.058
     - 0.151
     - 0.072
     - 0.025
     - 0.126
     - 0.000
   * - inverse lane, staging
     - 0.676
     - 0.127
     - 0.035
     - 0.080
     - 0.067
     - 0.036
     - 0.326
     - 0.005
   * - residual banks and their control
     - 0.633
     - 0.263
     - 0.031
     - 0.051
     - 0.073
     - 0.014
     - 0.196
     - 0.005
   * - clock tree shared by units
     - 0.522
     - 0.522
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
   * - forward lane, transpose control and sequencer
     - 0.410
     - 0.233
     - 0.027
     - 0.090
     - 0.031
     - 0.012
     - 0.017
     - 0.000
   * - inverse lane, transpose control and sequencer
     - 0.352
     - 0.174
     - 0.027
     - 0.089
     - 0.030
     - 0.014
     - 0.018
     - 0.000
   * - register file
     - 0.246
     - 0.081
     - 0.005
     - 0.131
     - 0.028
     - 0.000
     - 0.002
     - 0.000
   * - scheduler and scoreboard
     - 0.245
     - 0.151
     - 0.026
     - 0.044
     - 0.015
     - 0.001
     - 0.008
     - 0.000
   * - spare cells
     - 0.231
     - 0.140
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
   * - top level
     - 0.099
     - 0.000
     - 0.000
     - 0.001
     - 0.002
     - 0.001
     - 0.092
     - 0.003

A cell outside the units (a tree buffer, a hold or repair buffer) counts to
the unit that holds 60% or more of what it drives, through buffers and the
tree; the tree's upper levels, which feed several units, stand as one row.
The spare cells' own power is 0.091 mW; the 0.140 mW of tree in their row
clocks their 80 flops. Leakage (0.020 mW in all) is left out of this table.

Macros
~~~~~~

.. list-table:: Macros, release 3.1, busy window
   :header-rows: 1

   * - instance
     - mW
     - cycles read
     - cycles written
     - reads
     - writes
   * - ``u_fwd_lane.g_transpose[0]``
     - 5.509
     - 25.1%
     - 12.4%
     - 1,248
     - 620
   * - ``u_fwd_lane.g_transpose[1]``
     - 5.509
     - 25.1%
     - 12.5%
     - 1,248
     - 624
   * - ``u_inv_lane.g_transpose[0]``
     - 5.509
     - 25.1%
     - 12.5%
     - 1,248
     - 624
   * - ``u_inv_lane.g_transpose[1]``
     - 5.509
     - 25.0%
     - 12.5%
     - 1,247
     - 624
   * - ``u_residual_banks.g_bank[0]``
     - 2.358
     - 12.7%
     - 6.4%
     - 632
     - 320
   * - ``u_residual_banks.g_bank[1]``
     - 2.358
     - 12.7%
     - 6.4%
     - 632
     - 320
   * - ``u_residual_banks.g_bank[2]``
     - 2.358
     - 12.3%
     - 6.1%
     - 614
     - 304
   * - ``u_residual_banks.g_bank[3]``
     - 2.358
     - 12.3%
     - 6.1%
     - 612
     - 304

The macros' Liberty power sits on their clock pins: 2.23 mW of each bank's
2.36 mW and 2.69 mW of each buffer's 5.51 mW is charged per clock edge,
whether or not the macro is read or written, and the buffers' other 2.8 mW
is the clock charge of their second clock pin. Every macro is clocked in
every cycle in which its unit's gate is open, which in the busy window is
every cycle, and is read or written in 12% to 38% of them.

Clock gates
~~~~~~~~~~~

Synthesis puts 1,101 register-group gates below the five unit gates and the
``axi_clk`` gate, about 11 registers each. In the busy window the lanes' and
the coefficient table's gates are open in every cycle, and their registers
take new data in most of them (the MAC columns' product and accumulator
registers move in 36% to 46% of cycles in their busiest bit, the
coefficient registers in 25%). The gates with the most clock-pin power
behind them while open:

.. list-table:: Clock gates, release 3.1, busy window (first rows of 1,106)
   :header-rows: 1

   * - gate
     - registers
     - open
     - busiest register
     - mean register
   * - ``u_fwd_lane.u_clock_gate``
     - 44
     - 100%
     - 25.0%
     - 3.1%
   * - ``u_inv_lane.u_clock_gate``
     - 39
     - 100%
     - 25.1%
     - 3.6%
   * - ``u_distortion.u_clock_gate``
     - 31
     - 56.2%
     - 14.1%
     - 2.9%
   * - ``u_coef_table.u_clock_gate``
     - 22
     - 100%
     - 25.0%
     - 18.2%
   * - ``u_residual_banks.u_clock_gate``
     - 20
     - 82.8%
     - 25.1%
     - 8.3%
   * - ``u_axi_clock_gate``
     - 47
     - 50.0%
     - 0.2%
     - 0.0%
   * - ``u_axi_regs.clockgate$_1``
     - 11
     - 100%
     - 0.0%
     - 0.0%
   * - ``u_fwd_lane.g_column[8].u_mac_column.clockgate$_4``
     - 11
     - 100%
     - 36.4%
     - 33.6%

The registers directly behind the unit gates are the sequencers' and the
tables' control, whose clock-pin power is 18 uW for 44 registers; those
behind ``u_axi_clock_gate`` are clocked by the halved clock on purpose. The
busiest register's share is a lower bound of the share of cycles in which any
register of the group changes.

Causes and fixes
----------------

The table gives each large row its cause, the fix taken and the estimate;
the estimates count from the rows above.

.. list-table::
   :header-rows: 1

   * - row
     - cause
     - fix
     - estimated saving
     - cost
   * - clock tree buffers, 8.04 mW
     - The tree builder puts its root cell on every clock net, and the root
       cell is BUFx24. Each of the 1,101 gated nets behind a register-group
       gate is a clock net of about 11 registers, so 496 of them start with a
       BUFx24 (7.2 uW each on the workload, 3.55 mW in all, 217 um2) where a
       BUFx4 (1.8 uW) drives the load.
     - F1. The root of each net is picked by load from the tree's list
       (BUFx4 to BUFx16f, and BUFx24), in 4.0's settings.
     - 496 x (7.2 - 1.8) uW = 2.68 mW
     - the gated nets' roots are slower, which the builder balances; 166 um2
       less cell area
   * - clock tree buffers and clock gates, again
     - Below each register-group gate the builder adds a cluster buffer
       (1,097 BUFx4, 1.94 mW, 1.8 uW each) even where the gate's registers
       sit within a few microns of it, and the gate then drives only that
       buffer.
     - F3. After the tree is built, a register-group gate whose only load is
       one buffer that feeds at most 16 registers, all within 20 um of the
       gate, drives the registers itself and the buffer is removed. The
       unit gates, the access gates and the rest of the tree stay.
     - about 0.9 uW of each removed buffer's internal power and its input
       net, 0.8 mW for some 900 gates
     - those registers' clocks arrive about one buffer delay earlier than
       the tree built them, so skew to the rest rises and hold repair pays
       part of it back; a gate farther from its registers would slow them,
       hence the 20 um bound
   * - macros, 31.47 mW (not a standard-cell row)
     - Every macro is clocked in every cycle that its unit runs, and the
       kit's Liberty charges the macro at each edge of each clock pin.
     - F2. Inside each wrapper, the macro's clock is gated by its own enable:
       a bank's by its chip enable, a buffer's read clock by its read enable
       and its write clock by its write enable. Each gate is the project's
       gate wrapper, with ``scan_en`` on its test enable as for every gate,
       so that macros are clocked in shift as in 3.1. ``u_clock_gate`` stays
       the unit gates' name; these are ``u_access_gate``, ``u_read_gate``
       and ``u_write_gate``.
     - banks 2.23 x 0.81 = 1.8 mW each, buffers about 4.46 mW each with both
       clock pins, 25 mW in all; standard cells about 0.1 mW on the macro
       clock nets, for 12 gates
     - each macro's clock passes one more cell, which the tree stage places
       at the macro pin and hangs on its unit's branch in place of the pin
       (`Layout`_); the enable reaches the gate 40 ps earlier than a
       register's data, because macros are clocked 40 ps ahead of their unit
   * - combinational logic, scaling, 1.43 mW
     - The scaling adders follow every accumulator change, while their
       register loads once a round.
     - Weighed, not taken: isolating the adders' inputs puts a gate level and
       the fan-out of the load signal on the path from the accumulators to
       the scaling registers, the block's worst (30.6 ps at SS in the 3.0
       flow, +49.3 ps at sign-off), and adds 1,856 gates (162 um2).
     - about 1 mW
     - setup on the worst path
   * - combinational logic, MAC columns and coefficient table, 8.4 mW
     - Both lanes issue a tap in every cycle of the busy window and every
       column's product is used, so the multipliers work for their result.
     - None. Operand isolation would only apply in cycles with no issue,
       which the busy window does not have; the parked window has its unit
       gates closed.
     - none
     -
   * - register clock pins, 5.15 mW
     - Registers behind open gates whose words change in most cycles.
     - None beyond F2. The gate rows show no group whose gate is open in
       many more cycles than its registers load new words, except the 156
       control registers directly behind the five unit gates (about 64 uW).
     - under 0.07 mW
     -
   * - hold buffers, 0.10 mW
     - 2,062 buffers, mostly on input ports and short register paths, whose
       nets toggle rarely on the workload.
     - None: the scan-shift buffers that toggle in function are a few dozen.
     - under 0.1 mW
     -
   * - leakage, 0.020 mW
     - The block runs at 1 GHz with 10% LVT cells.
     - None. LVT cells where slack allows would change leakage only, which is
       0.1% of the figure.
     - none
     -

Steps measured
~~~~~~~~~~~~~~

Each step was built on the 4.0 database and measured at clock tree repair,
with the parasitics that the stage estimates and the workload simulated on
the stage's netlist (``make lp-stage-power-cts``). The estimate reads about
0.35 mW above the extracted figure of a final layout (32.05 mW at global
route for the same database built with 3.0's settings, whose 3.1 counterpart
reads 31.69 mW).

.. list-table::
   :header-rows: 1

   * - step
     - standard cells, mW
     - macros, mW
     - insertion, mean and worst, ps
     - hold buffers
     - setup at SS, ps
   * - 3.0's settings, twice-patched RTL
     - 32.036
     - 31.471
     -
     -
     -
   * - F1
     - 29.365
     - 31.471
     - 301.8, 317.6
     - 1,338
     - +35.4
   * - F1, register-group gates as ICGx1, BUFx2 and BUFx3 in the tree
     - 32.501
     - 31.471
     - 308.0, 326.4
     - 1,076
     - +35.9
   * - F1, F2, BUFx2 and BUFx3 in the tree
     - 29.374
     - 7.105
     - 307.5, 350.6
     - 1,243
     - +37.1
   * - F1, F2, F3
     - 28.000
     - 7.105
     - 295.7, 325.6
     - 1,118
     - +0.5
   * - F1, F2, F3, pins from 3.0's abstract
     -
     -
     - 296.9, 326.6
     -
     - +37.5

ICGx1 made synthesis build 2,072 register-group gates where ICGx2 gave 1,101,
each with its own cluster buffer, and the smaller tree buffers saved nothing,
so both were dropped. A first form of F3 without the 20 um bound, with the
unit gate itself allowed as a macro gate's feed, put the residual banks'
registers at up to 399 ps: four access gates hung on the unit gate's own
output loaded it with 15.7 fF of wire and slowed its whole branch by 45 ps,
so the unit gate is no longer a feed. The +0.5 ps of the fourth row was an
input port path from ``res_valid`` through two hold buffers, read against a
reference register taken before the tree's parasitics were estimated; with
the pins taken from 3.0's abstract the same stage reads +37.5 ps.

With F1, F2 and F3 the final layout is estimated at 28.00 - 0.35 = 27.65 mW,
0.87 mW under the target. In the parked window every unit gate is closed, so
F1 to F3 change little there; at a full load of 28.52 mW the 15% limit allows
4.28 mW parked, against 1.626 mW in 3.1.

F2 changes no register's value. A macro whose enable is low at an edge is
left as it was, both written and read, so stopping that edge changes
nothing that the macro holds or drives; the read data and the contents
follow the same edges as in 3.1. The lockstep check (`Verification`_) holds
every output to the twice-patched RTL in every cycle of every bench run.

Timing
~~~~~~

.. list-table::
   :header-rows: 1

   * - path
     - 3.1
     - 4.0
   * - setup, worst (accumulators to scaling)
     - +49.3 ps sign-off
     - read on the 4.0 layout: both ends are behind register-group gates,
       whose clock paths F1 and F3 change
   * - macro enable to its gate, SS
     - (no gate)
     - a register's clock-to-output and the enable logic against the period
       less 40 ps of macro lead less the gate's setup, about 700 ps
   * - macro pins, arrival against the unit's mean less 40 ps
     - within 8 ps
     - reported for each pin by the tree stage; each gate's feed is chosen by
       the arrival at the macro pin, gate and buffer included
   * - insertion delay, worst at registers
     - 320.5 ps
     - within 350 ps
   * - hold at ``desc`` inputs, FF
     - +2.8 ps
     - read with the parasitics before the constraints (below)

Layout
~~~~~~

The 4.0 build reuses 3.0's stage scripts, floorplan, grid and spare cells,
and places every signal pin where the committed abstract of 3.0 has it, so
that its LEF pins equal 3.0's. Its own files are the settings of F1 and F3,
the pin stage, the tree stage for F2 and F3 (the wrapper gate of each macro
clock is taken off the tree builder's sinks and hung on a branch of its unit,
with the macro's clock buffer behind it, where 3.0 hangs the macro pin), and
the rule that a database whose extracted parasitics lie beside it is timed
with them read before the constraints, as sign-off reads them, so that the
input delays count from sign-off's reference register
(``make lp-reference-reading`` gives the register and the hold at the
``desc`` inputs as each stage reads them). Each fix is judged with the
idle-power check on the stage's database and its estimated parasitics
(``make lp-stage-power-cts``, ``make lp-stage-power-global_route``) before
detailed routing.

Verification
~~~~~~~~~~~~

The locked bench (release 1.1's bench with both testbench patches) runs
unchanged on the thrice-patched RTL and on the netlists. An own lockstep
check (``make lp-lockstep``) runs the twice-patched RTL beside the
thrice-patched RTL in every run of the locked bench, feeds both the same
inputs and compares every output that the interface defines in every cycle;
a copy that delays ``cost_valid`` and its data by one cycle fails it
(``make lp-lockstep-faults``). A stuck-open access gate enable clocks a macro
whose enable is low, which changes nothing at the ports, and a stuck-closed
one stops every access and fails the bench. The own gate activity check
(``make lp-check-gate-activity``) holds every unit gate and access gate
closed in the parked window and each access gate open in no more cycles of
the busy window than 3.1's macro was accessed, and is planted under sign-off
with the inverse lane's ``result_credit`` stuck at 1 in its gate enable.
