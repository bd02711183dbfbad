SRAM read path: setup lost since commit 4e702da
================================================

Sign-off's worst setup path in the release run is an SRAM read into the
drain's memory at SS, at +5.1 ps. On the layout of commit 4e702da
sign-off's worst setup was +15.0 ps, on a slice path, so no SRAM read path
was below that there. This record compares the two layouts in the router's
own timer.

Runs
----

* The release build (release run of commit e1269a3) and a fresh build of
  commit 4e702da (``make build/pnr/final.odb`` in a clone of its own; its
  flow, as at 4e702da, rebuilt in 19 minutes).
* On each, ``scripts/sram_read_paths.tcl``: the routed DEF and its
  parasitics with constraints/func.sdc at SS, the worst paths launched by
  the 32 SRAMs with the clock paths expanded, the paths to two named
  drain bits, and the 200 worst SRAM-launched endpoints counted by slack.
  Both layouts were read with the script and settings of the release
  commit; constraints/func.sdc and the corner libraries are the same at
  both commits. The script stops with an error when it parses no endpoint
  (seen once, while its report call was wrong).
* The tree stage's repair table in 3_cts.log of each build.

Figures
-------

.. list-table:: SRAM-launched endpoints at SS, router's timer
   :header-rows: 1

   * - layout
     - worst (ps)
     - under 20 ps
     - under 30 ps
     - under 50 ps
   * - 4e702da
     - 20.6 (u_drain.memory[341])
     - 0
     - 11
     - 61
   * - release (e1269a3)
     - 10.2 (u_drain.memory[814])
     - 65
     - 175
     - 200

The worst path of each layout, SS, late:

.. list-table::
   :header-rows: 1

   * - figure
     - 4e702da
     - release
   * - SRAM clock pin
     - 371.7 ps (bank 0)
     - 394.2 ps (bank 6)
   * - drain flop clock pin, next edge, less the period
     - 291.3 ps
     - 313.6 ps
   * - launch less capture
     - 80.4 ps
     - 80.6 ps
   * - SRAM clock to rd_out
     - 239.8 ps
     - 239.8 ps
   * - rd_out to the drain flop's D
     - 318.0 ps
     - 327.7 ps

Reading
-------

* The clocks are not the cause. Launch and capture both moved about
  22 ps later (insertion is balanced and trimmed without derates since
  commit ba40b51), and their difference stayed within 0.2 ps.
* In the final layouts the loss is in the data path. The path was worse
  from the tree stage on: before the tree stage's repair, the worst path
  (u_drain.memory[1759] in both) read -56.9 ps in the release build and
  -47.2 ps at 4e702da, with 495 against 335 endpoints below zero.
* The repair after the tree and after routing stops at the flow's setup
  margin of 10 ps (flow/settings.tcl). The release layout ends with 65
  SRAM read endpoints between 10 and 20 ps, where 4e702da had none, and
  sign-off reads this path about 5 ps below the router, which leaves the
  +5.1 ps of the release run.
* The read-data logic between the SRAMs and the drain differs between
  the layouts, since the repairs restructure it: the release's worst path
  runs from a BUFx4f with fanout 9 over a 100 um wire (45 ps, 144 ps
  slew) into an LVT AO32x1 at the drain's west end (60 ps), while the
  same bit at 4e702da has 85 ps of slack through other cells.

Not traced: what in the tree stage made the worst endpoint 9.7 ps worse
before its repair, the clocks or the data path. The placed cells are the
same in both builds (all 121,409 components of 2_place.def have the same
master, location and orientation; the files differ outside the components,
where the grid's M8 supply pins were added), so the difference comes from
the tree and its balance, which commit ba40b51 changed. A larger setup
margin for the SRAM read paths, or placing the drain's memory closer to
the read mux, are the candidates; neither was run, and the release layout
keeps the +5.1 ps.

Report excerpts
---------------

The summary line of scripts/sram_read_paths.tcl on each layout:

.. code-block:: text

   4e702da:  200 endpoints read (the 200 worst at most); worst 20.6 ps; under 20 ps: 0; under 30 ps: 11; under 50 ps: 61;
   e1269a3:  200 endpoints read (the 200 worst at most); worst 10.2 ps; under 20 ps: 65; under 30 ps: 175; under 50 ps: 200;
