Whole sign-off, first pass
==========================

``signoff run signoff/anglesite_chest.toml -j 8`` on a copy of the layout of
flow-2 (``backend-signoff.rst``) and its synthesized netlist, RTL of commit
baea833, both modes and every corner, 70 minutes. The copy was taken with
``-D final_dir=... -D synth_dir=...`` so that later flow runs could not
change the files under it.

::

    PASS  lock, design, coverage, size, bench, placement, grid, equiv, lvs,
          electrical, parasitics, corners, slack, rtl, routing, exceptions,
          clocks, sdc, constrained, power, macros, gatesim, drc, mutants, goals
    FAIL  structure    fail unread_input: 9 unread inputs not listed under [[allow]]:
                       reg_wdata[23] ... reg_wdata[31]
    FAIL  crossings    fail unlisted/func: 74 crossings with no [[crossing]] entry
    ERROR ir           power.sources: ['M9', 6.945, 5.3] lies on no wire of VDD
    ERROR record       runs/signoff.csv has no row for anglesite_chest
    figures: setup_slack_ns=0.026604 hold_slack_ns=0.009747 power_mw=128.51
             cell_area_um2=15788 core_area_um2=37481 update_cycles_margin=954
    SIGNOFF FAIL anglesite_chest (not signed off): 25 passed; failed: structure,
             crossings, ir, record

Causes and what followed:

* structure and crossings: the configuration's ``[[allow]]`` and
  ``[[crossing]]`` entries were lost from the file when this run started.
  With them restored, ``--only structure,crossings`` on the same layout
  passed (7 of 7 and 5 of 5 items): the register data bits above 22 are
  unread by design, the handshake levels and the core's ready level enter
  two-flop synchronizers, and the held address, data and read data are
  qualified by them.
* ir: the configuration already held the bump points of the later grid
  (ir-2 in ``supply-bumps.rst``), which the flow-2 layout lacks. On the
  flow-3 layout, with that grid, ir passed with 0.98% on VDD and 1.44% on VSS.
* record: no row existed. ``--only lock,design,size,bench --record`` then
  wrote the bench and size figures to ``runs/signoff.csv``. The layout's
  figures are recorded by the next whole run.

Other lines worth keeping:

* slack: setup +26.6 ps at SS, hold +9.7 ps at FF, in ``func`` and
  ``shift``; paths through the SRAMs are estimates, their views being
  typical only.
* rtl: 1,111 of 55,645 compare points rest on 20,000 random cycles, not a
  proof (the lanes' partial-product registers).
* drc: the deck ran on 83 of 414 windows, drawn by the tool; 50,777 markers
  in 13 rules that stock blocks also break are not judged.
* lvs: ASAP7 has no LVS deck; the GDS's metal and vias were traced to the
  cells' pins.
* gatesim: 22 of 22 items, every bench run on the synthesized and the final
  netlist from random and all-ones starts.

Not yet done: a whole run on the flow-3 layout, which the committed scripts
build, in one pass.
