The project's own checks on bad inputs
======================================

Each check that the project writes was run once on an input made bad on
purpose, and failed. The bad inputs were copies in the build folder; none is
committed.

.. list-table::
   :header-rows: 1
   :widths: 24 36 40

   * - Check
     - Bad input
     - Result
   * - ``model/check.tcl``
     - ``-flip basic/wgt.hex:70:3``, ``-flip fpspecial/psum.hex:5:31``,
       ``-flip short/wgt.hex:66:4``, and one wrong worked value
     - "lane 1 ends with non-zero unused bits", one result mismatch, "record
       holds 301 refill words, step 253 wants more"; exit 1 each
   * - ``make place`` stops
     - an SDC name that matches nothing, an unconstrained endpoint, an
       unconnected supply pin, a macro off the grid
     - each stopped the flow
   * - ``scripts/check_floorplan.tcl``
     - a placed DEF with one bank macro turned to R180
     - "macro u_banks.u_bank1 is R180, not R0 or MY"
   * - ``scripts/clock_report.tcl``
     - the level's final layout with ``CLOCK_SKEW_LIMIT=5`` and with
       ``CLOCK_INSERTION_LIMIT=150``; a missing SPEF folder; the placed DEF
       (run clock-report-1-7)
     - every row over 5 ps of skew, and ``core_clk`` at SS at 207.3 ps of
       insertion, each "over its limit"; "no parasitics for corner SS";
       "the layout is not routed"; exit 2 each
   * - scan shift
     - a netlist with one chain's SI tied low; one flop's SE tied low; one
       lockup latch on the wrong clock
     - "chain 10 breaks after 256 flops"; "chain 1: ... 842 wrong"; chain 7
       with 102 wrong bits
   * - unknown control outputs
     - an RTL copy whose result valid register has no reset
     - "20.724 ns: psum_tvalid is X", then "control outputs were unknown
       after reset"
   * - ``scripts/cell_report.tcl``
     - a DEF with every RVT cell renamed to SLVT; a missing DEF
     - "SLVT share 84.7% is over the limit of 25%"; exit 1 each
   * - ``scripts/macro_power.tcl``
     - a power table with one table macro at 1.9 mW; a table with a ``nan``
       row; no table
     - "FAIL u_lane[3].u_decode.u_table.u_sram 1.900 mW (at least 2.0)";
       "line 501 is not a row of the table"; "no power table"
   * - ``scripts/level_constraints.tcl --check``
     - the level's ``func`` file with the ``ring_in`` maximum input delay at
       400 ps; the ``shift`` file with the transition bound at 250 ps
     - "without the generator line and the bound it differs from release
       1.4's gemv_engine_func.sdc"; "1 transition bounds, expected one
       'set_max_transition 200 [current_design]'"; exit 1 each
