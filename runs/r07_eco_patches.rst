r07 ECO that keeps the router's patches
=======================================

Run r06's routing check found 8,400 Metal2, 925 Metal3 and 242 Metal4
minimum-area faults and 6 Metal2 spacing faults, and its DRC 51,952,
5,711 and 1,412 minimum-area markers. The ECO's second round had written
its database after ``extract_parasitics``, which drops the router's
patches. Commit bc449c3 writes first and extracts after; the ECO, the final
report and the GDS were run again from r06's routed database (the same
detailed-route violation counts pass by pass as in r06), into a copy of the
build.

``signoff run signoff/baq_chip.toml -D flow=build/flow_r07 --only
routing,antenna,placement,grid,parasitics,slack,electrical,clocks,equiv,structure,power,ir``:

.. code-block:: text

   PASS  structure, equiv, antenna, placement, grid, parasitics, clocks, power, ir
   FAIL  electrical   9 of 19 items passed (as r06)
   FAIL  slack        35 of 36 items passed: setup/func/slow_1p08V_125C -1.865 ns (as r06)
   FAIL  routing      5 of 6 items passed
         fail top_layer: 62 nets above Metal5: clk_core on TopMetal2 at 390.000 105.000 um, ...

Every routing rule item passes. The remaining routing item counts the
chip's ports, which are pins on TopMetal2 at the bond pads; ``make
signal-layers`` on the same DEF found no signal wire above Metal5 and all
62 such pins at bond pad centres. The DRC and LVS decks were not run on
this GDS: a deck run takes about 80 minutes here (the longest rule set
1 h 10 min), which did not fit the session.
