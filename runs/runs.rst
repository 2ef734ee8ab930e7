Runs
====

Every run of the flow that decided something has a row here and a record of
its own. All figures are from placement at the slow corner (SS, 0.63 V, 100 C)
with ideal clocks, 5% OCV on cells and nets, 10% on the macros, and the setup
and hold uncertainty of the specification. They rest on the macros' typical
views and on wire estimates from placement, so they are estimates. Overflow is
the density overflow at which global placement stopped, because no run has
been routed yet. Area is the standard-cell and macro area after detailed
placement (taps, buffers and scan flops included).

.. image:: placed.png

The picture shows the latest placement as cell density in 2 um bins, with the
residual banks along the south edge and each lane's transpose buffers in the
north band.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
   * - `Bring-up on the port-list RTL`_
     - port list and macros only, 1,392 cells
     - detailed placement, early sign-off
     - 64.1
     - 0
     - -21.3
     - 0.10
     - not routed
     - 4,361
   * - `First synthesis of the full RTL`_
     - all units, 67,333 cells
     - detailed placement
     - -282.5
     - -133,812
     - -7.4
     - not recorded
     - not routed
     - not recorded
   * - `Second version of the full RTL`_
     - all units, 63,734 cells
     - detailed placement, equivalence, early sign-off
     - -44.5
     - -922.6
     - -8.1
     - 0.099
     - not routed
     - 14,583
   * - `Third version of the full RTL`_
     - all units, 57,472 cells
     - detailed placement, equivalence, early sign-off
     - -69.9
     - -462.8
     - -7.4
     - 0.099
     - not routed
     - 13,775

.. include:: 01_bring_up.rst
.. include:: 02_first_rtl.rst
.. include:: 03_second_rtl.rst
.. include:: 04_third_rtl.rst
