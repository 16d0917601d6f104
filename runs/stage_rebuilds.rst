Stage rebuilds by content
=========================

The layout is built in seven make stages (synthesis, floorplan, placement, clock tree, routing,
final and the ECO), each of which runs for minutes to tens of minutes. The build folder is kept
between checkouts, so make must rerun exactly the stages whose inputs have changed.

Cause
-----

The make file compared file dates. Git gives every file it writes the time of the checkout, so a
new checkout over a kept build folder made every source newer than every stage output, and all
seven stages reran. With the dates kept, a change could instead be missed, because several stages
did not list all of their inputs. Routing depended on the clock-tree DEF alone, the pin order
script and the report and picture scripts were listed in no stage, and the ECO was a phony target
that reran on every call.

Fix
---

- Each stage target depends on a stamp in ``build/mimodet/stamps``. The stamp lists the hashes of
  the stage's scripts, settings, constraints and RTL, the values of ``FLOW_HOME``, ``LAYOUT_EXE``
  and ``FLOW_THREADS``, and the config.mk lines that the stage can see. Make compares the list
  whenever it reaches the stamp and rewrites the stamp only when the list differs.
- The previous stage's DEF is hashed after that stage has run. A rerun that writes the same DEF
  therefore stops at the hash.
- The ECO writes ``build/mimodet/eco.done`` as its last step. It reruns when its stamp changes or
  when the final stage has written ``final.gds`` again.
- A missing or unreadable input, a config.mk line that is not a plain assignment, or a missing
  stage list of the stock flow fails the stamp, and with it the make.

config.mk is split by stage so that not every change reruns the flow from the floorplan. Each stage
script of the stock flow unsets, before the project's hooks run, every variable that the flow
documents for other stages only, and the stamp applies the same list from the flow's variable
descriptions.
Variables that the flow documents for no stage (``CORNER``, ``DONT_USE_CELLS``,
``MIN_CLK_ROUTING_LAYER`` and others) go into the stamp of every stage. The split is therefore
as sound as the flow's own list, and it would not hold with ``KEEP_VARS=1``.

Results
-------

``tests/stage_rebuilds`` was run at commit ``c8ef980`` on copies of the release layout and of the
layout with weak cells barred in every stage, and it passed on both. The test copies the stage
outputs, writes the stamps as if the working tree had built them, and asks ``make -n eco`` which
stage targets it would remake. The before column is ``make -n eco`` with the make file of commit
``dd827b5`` over the release layout's outputs, with the sources dated before the outputs except in
the first row.

=====================================  ======================  ======================
Change over the kept build folder      Before                  After
=====================================  ======================  ======================
new checkout, no content change        all seven stages        nothing
nothing (dates kept)                   eco                     nothing
comment line in config.mk              not run                 nothing
one byte of cts_post.tcl               cts to eco              cts to eco
MAX_REPAIR_ANTENNAS_ITER_DRT 3 to 4    floorplan to eco        route to eco
MAX_ROUTING_LAYER M7 to M6             not run                 floorplan to eco
CTS_BUF_LIST with one more buffer      not run                 cts to eco
FLOW_THREADS=4                         not run                 floorplan to eco
one RTL file                           all seven stages        all seven stages
constraints/layout.sdc                 floorplan to eco        floorplan to eco
pin_order.tcl                          eco                     floorplan to eco
final_pre.tcl                          final, eco              final, eco
tools/eco_repair.tcl                   not run                 eco
=====================================  ======================  ======================

The inputs that cannot be read were each planned and then refused when the stamp was made:

.. code-block:: text

   pass  missing hook: cts route final eco planned, stamp refused: sha256sum: flow/cts_pre.tcl: No such file or directory
   pass  RTL file unreadable: synth floorplan place cts route final eco planned, stamp refused: sha256sum: rtl/ctrl.sv: Is a directory
   pass  unparsed config.mk line: floorplan place cts route final eco planned, stamp refused: flow/config.mk: not an assignment: ifeq ($(FAST),1)

Two real makes ran with every stage command replaced by ``false``. With the placed DEF rewritten
unchanged, make hashed it again and started no stage. With one line added to the clock-tree DEF,
make started routing (``false do-route``). With ``cts_post.tcl`` left out of the clock-tree stamp,
the test failed on its cts_post.tcl case and exited 1.

Not checked
-----------

- No stage of the flow ran with the new make file, so the determinism at a fixed thread count that
  the DEF hash relies on was taken from the flow's earlier runs.
- The next stage reads the previous stage's database, and the DEF written from it stands in for
  that database in the hash.
- The stamps do not hash the tools, the stock flow's scripts or the kit's files. After a change
  of tool or platform, the build folder must be cleaned.
- After a rerun that wrote the same DEF, that DEF is newer than its hash. ``make -n`` then lists
  the hash step and every later stage, although make itself stops at the hash.
- A build folder made before this change has no stamps, and its next make reruns every stage once.
  The layout with weak cells barred in every stage is such a folder.
