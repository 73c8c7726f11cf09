Runs
====

One row for each run that decided something. WNS and TNS are clk_core setup
at the slow corner (ss_100C_1v60, maximum RC) with ideal clocks before the
tree. Hold, overflow and DRC stay empty until the clock tree and routing
exist. Cell area includes taps.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - synth-48
     - 26fa3ad, CQ_DEPTH 48
     - synthesis
     -
     -
     -
     -
     -
     - 539,085 (69,616 cells)
     - 01-first-synthesis.rst
   * - synth-32
     - 26fa3ad, CQ_DEPTH 32
     - synthesis
     -
     -
     -
     -
     -
     - 523,522 (68,739 cells)
     - 01-first-synthesis.rst
   * - place-1
     - 8466fda
     - detailed placement
     - -1.160
     - -13.213
     -
     -
     -
     - 851,812 (86,234 cells)
     - 02-first-placement.rst
   * - place-2
     - 688e358
     - detailed placement
     - -0.216
     - -0.216
     -
     -
     -
     - 852,898 (84,947 cells)
     - 03-second-placement.rst
