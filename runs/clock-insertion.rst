Clock insertion without derates
===============================

The hand-off sheet asks for core_clk insertion of 320 to 380 ps at every
sink at SS, with the cores at 350 ps. The clock report, the tree balance in
flow/cts.tcl and the final trim in flow/route.tcl all read clock arrival in
a session with the functional constraints loaded, so they measured the
late-derated arrival (cell and net delays times 1.05). Insertion is a
property of the tree, and the derates are analysis margins, so the target
was being met on the wrong figure.

Reading
-------

The clock report was run once by hand on the signed-off layout of commit
4e702da (the build of that fresh checkout), with the derates unset after
the constraints were read. It was not committed in that form; commit
ba40b51 makes it the report's own reading.

.. list-table:: core_clk at SS, signed-off layout of 4e702da
   :header-rows: 1

   * - reading
     - mean (ps)
     - min to max (ps)
     - sinks outside 320 to 380 ps
   * - with the constraints' derates (as reported then)
     - 350.4
     - 334.1 to 376.5
     - 0
   * - without derates
     - 333.7
     - 318.1 to 358.5
     - 3 (packer)

Fix
---

flow/settings.tcl gains ``without_derates``, which unsets the derates
around a measurement and sets them again from the constraints file. The
balance and the trim run inside it, and the clock report reads insertion
and skew without derates and pulse width with them.

Runs
----

* build/alt9, the flow of commit ba40b51 with the core-input hold pad
  still at 10 ps.
  The trim brought every region to 348.4 to 353.6 ps (SRAM groups 361.1 to
  363.9 ps). The shift step of the ECO then found 1,715 hold misses at FF
  and inserted 1,096 buffers, many on the core-input paths, and the final
  func check read setup -54.3 ps at SS (cpu2_addr_count[0] to a skid
  entry of slice 2, five hold cells in the path). Before the shift step
  those entries read shift hold +1.4 ps at FF, under the step's margin of
  3 ps. core_clk had moved about 16 ps later, while scan_clk's mean over
  all three trees, against which the tester's inputs count in shift, moved
  less.
* build/alt10, the same layout up to the trim with the pad raised to
  15 ps. The shift step inserted 239 buffers.

.. list-table:: Flow readings (make flow-check, clock report)
   :header-rows: 1

   * - figure
     - 4e702da
     - build/alt9
     - build/alt10
   * - func setup WNS, SS
     - +6.0 ps
     - -54.3 ps
     - +10.1 ps
   * - func hold WNS, FF
     - +8.0 ps
     - +8.6 ps
     - +8.6 ps
   * - shift hold WNS, FF
     - +3.6 ps
     - +2.6 ps
     - +3.1 ps
   * - core_clk insertion, SS, without derates
     - 318.1 to 358.5 ps
     - not read
     - 330.8 to 375.4 ps, mean 347.9 ps
   * - core_clk skew, SS and FF
     - 40.4 ps (SS)
     - not read
     - 44.6 ps, 35.7 ps
   * - SLVT share
     - 23.5%
     - not read
     - 20.1%

Sign-off's slack check on build/alt10 (``--only slack,electrical``) passed
with setup +5.1 ps (an SRAM read into the drain, which rests on the
typical-only SRAM view) and hold +1.5 ps (a core input in shift at FF),
against +15.0 ps and +3.1 ps on the layout of 4e702da. Electrical passed.
A second ``--only power,size,routing`` run on build/alt10 passed with
120.05 mW (120.57 mW before) and 1.289e6 um of signal wire (1.295e6 um
before). Every figure that runs/signoff.csv records and these runs read
lies within the record check's 2% (for a slack, 2% of the period, 13.6 ps)
of the figures of 4e702da, so the release run was started against that
record without a new one.

Not done
--------

* The SRAM read path lost about 10 ps in sign-off's reading while the
  flow's own worst setup improved. runs/sram-read-path.rst follows it to
  the tree stage; the cause there was not traced.
* The fab_clk and ring_clk trees are not trimmed. fab_clk reads 256.9 ps
  at SS without derates, within its limit of 380 ps.
