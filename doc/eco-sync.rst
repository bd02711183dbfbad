ECO 1: sync item spacing
========================

Release 1.0 breaks the rule on sync spacing under saturated traffic. The
plan (Item stream, Sync item) asks that no more than 16 of a core's words
lie between the words in which two of its consecutive sync items start, and
the architecture asks for a sync item at least once every 16 of a core's
words, which is one word tighter: two sync items start at most 16 words
apart, so at most 15 words lie between. With every port of a core sending
8-element gathers of the longest deltas and records with the longest mask
code, the frozen RTL starts consecutive sync items up to 18 words apart in
135 of 703 intervals (the bench's gathers run, signoff/pending). This ECO
changes the request threshold of the word assembler, so that the sync item
is asked for early enough to arrive within the tighter bound, and applies
the change to the routed database of release 1.0.

Cause
-----

The word assembler counts the words that leave after the word in which the
last sync item started (since_sync_q). At 8 it raises sync_request, which
is registered at the edge where the 8th word leaves. The slice places a
sync item only at a beat start, and the item then passes the item register,
two merge stages and the segment register. Counting from the request edge:

.. list-table::
   :header-rows: 1

   * - term
     - edges
     - at LANES = 2
   * - request to segment taken, no wait
     - 5
     - 5
   * - wait for a beat start (a beat of 8 addresses is 4 items)
     - 0 to PARTS - 1
     - 0 to 3
   * - stall cycles of the assembler (fill above 480)
     - S
     - 0 or more
   * - first edge skipped by a slice whose gate was closed
     - 0 or 1
     - 0 or 1

At most one word leaves an assembler per edge. Under saturation one leaves
at almost every edge, stall cycles included, but a partial word that
leaves by age can drop the fill below 240, and the next take then adds a
whole segment with no word leaving, so stalls can come four edges apart.
The number of edges is therefore no bound; the number of words is. An
exhaustive search over a model of the assembler's fill, age and stall
rules, with every segment length that LANES = 2 allows, found at most 9
words leaving between the request and the take of the sync segment, the
second-slot case included.

The search is kept as scripts/sync_search.py and is run by make
sync-search, outside CI. It reads its numbers from the RTL (payload width,
stall fill, age limit, the count's width, saturation and request
threshold, and the lengths of symbols, items and records) and walks breadth
first from reset through every reachable state of the assembler, the sync
item's path through the slice, the beat position and the slice's clock
gate. At the working tree of commit 2ae277b, make sync-search printed these
figures:

.. list-table::
   :header-rows: 1

   * - RTL
     - T
     - states
     - words from request to take
     - sync items apart
     - limit of 16
   * - release 1.0
     - 8
     - 1,399,814
     - at most 9 (8 in the second slot)
     - 9 to 18 words
     - fails
   * - ECO 1, patched copy
     - 4
     - 1,275,230
     - at most 9 (8 in the second slot)
     - 5 to 14 words
     - passes

Both maxima come from a saturated stream of 257-bit segments in which the
request arrives while a beat has three of its four items still to go, so
the sync item waits three edges for the next beat start and then meets one
stall. Each run takes under a minute. The model lets every cycle present
any segment length that the item formats allow, so it can overstate the
spacing but not understate it. It leaves out the packer's clock gate,
which closes only on an empty assembler and so changes nothing that the
model counts. The bound below rests on the search and on the bench's
check, not on a proof.

The model's assembler step is compared with a simulation of the RTL by
make sync-model-check, outside CI. A unit testbench
(tests/sync_model/assembler_tb.sv) drives one word assembler alone with
random segment streams whose lengths come from the model's own sets, with
idle, saturated and boundary runs, and scripts/sync_model_check.py steps
the model beside it and compares base_q, word_valid_q, stall_q, the slot
ages, since_sync_q and sync_request_q after every cycle. At commit 4e7a374
the two agreed in all 61,001 cycles of 24 streams on release 1.0's RTL and
in all 60,923 on ECO 1's patched copy. A model with the request threshold
one too high fails at cycle 9, and an RTL copy whose count steps by two
fails at cycle 1 (tests/cases/sync_model_perturbed.sh and
sync_model_count_step.sh). Only the assembler step is compared: the
slice's part of the model (the sync item's path, the beat position and
the slice's clock gate) and the search's spacing bound are not, the
packer's clock gate is not in the unit bench, and the segment lengths
come from the same parser as the model, so a length that the parser
missed would go unseen by both.

The distance between the starting words of two sync items, with a request
threshold T (words after the sync word), is therefore

    T + 1 <= D <= T + 10

At T = 8, D reaches 18, as the bench has seen. The lower end holds under
sparse traffic, where no word leaves while the sync item is in flight.

Change
------

The request threshold goes from 8 to 4, in one line of
vte_word_assembler.sv:

.. code-block:: systemverilog

   sync_request_q <= since_sync_d >= 6'sd4;

The count still saturates at 8, and the request stays high from 4 until
the sync item is taken. With T = 4, D lies between 5 and 14 under any
traffic at LANES = 2, the segment lengths that the search above covers,
inside the architecture's bound of 16 with two words to spare for the
search's model. At LANES = 4 sync items can start 15 words apart, inside
the specification's bound with one word to spare: the search over LANES =
4's segment lengths (make sync-search at commit 6fc92d1) finds 5 to 15,
with up to 10 words leaving between the request and the take, so D <= T +
11 there. T = 6 would just meet 16 with no margin. The
plan's rule becomes:

* a sync item follows once four or more of the core's words have been
  written since the word in which its previous sync item started;
* no more than 15 of a core's words lie between the words in which two
  consecutive sync items start.

The bench's check of the spacing (check_sync_spacing) takes the new bounds,
5 to 16 words apart. The cost differs with the traffic:

* under saturation sync items start 10 to 14 words apart instead of 17
  or 18, and their 27 bits take 0.8 to 1.1% of the payload;
* under sparse traffic a lone record often fills a word of its own, and a
  sync item then comes every 5 words instead of every 9. The latency run
  writes 76 words where it wrote 69 for the same 52 records and 25
  elements, so such a stream keeps about 10% less history in the buffer
  and takes about 10% more of the drain.

The records-per-cycle, addresses-per-lane and latency figures of the bench
do not move (4.000, 1.000 and 10 cycles in a run of the patched RTL).

What does not change: the sync item itself, the loss handling (the first
sync item after a loss still starts a new count), the first item after
reset, and everything outside the word assemblers.

Netlist change
--------------

The registers keep their names in the routed netlist, and since_sync_q and
sync_request_q are scan flops with the synchronous reset folded into D
(D = rst ? 0 : next). With d0 to d5 the D nets of since_sync_q[0] to [5],
the new D of sync_request_q is

    sync_request_d = !d5 & (d4 | d3 | d2) = NOR2(d5, NOR3(d4, d3, d2))

which is 0 in reset, since every d is then 0, and equals the RTL's
since_sync_d >= 4 otherwise, over all 64 values of the 6-bit signed count.
In each of the four assemblers the ECO:

* adds a NOR3x1 and a NOR2x1 (LVT; the flow bars the xp33 sizes), placed
  beside sync_request_q;
* reconnects sync_request_q/D to the new NOR2;
* removes the cells that drove the old D net and drive nothing else.

No register is added or removed, and the clock tree, scan chains, ports
and every other cell stay where they are.

Layout and sign-off
-------------------

The ECO is a script on release 1.0's routed database (the output of make
eco at commit 64dfc67, which the frozen scripts rebuild byte for byte).
The new cells are placed by legalising them alone, with every other cell
locked; only the nets whose pins changed are routed again, incrementally,
then filled and extracted. Its sign-off configuration includes the same
locked limits, reads the ECO's resynthesised RTL as files.synth, and has a
[frozen] table:

.. list-table::
   :header-rows: 1

   * - kept
     - why
   * - ports, pins, pin order, outline
     - the abstract and the floorplan of release 1.0 stand
   * - clock tree
     - the trunk, the regional gates and their trims stand; no register is
       added
   * - placement, except the removed comparator cells
     - no cell of release 1.0 moves; the comparator cells are named in the
       exception with this reason

Targets of the ECO, beyond the locked limits:

* no cell of release 1.0 moved, at most 8 cells added (two in each
  assembler), and only the old comparator cells removed;
* setup and hold slack at every corner in both modes no worse than 0 ps,
  as for release 1.0;
* the bench, including the gathers run, passes on the patched RTL and on
  the ECO netlist, with sync items 5 to 16 words apart (eco/tb.patch);
* equivalence of the ECO netlist with the patched RTL.

The RTL and the bench change only as patches in eco/ (rtl.patch,
tb.patch), which make applies to copies in build/eco1/src; rtl/ and tb/
stay as released, so make still rebuilds release 1.0.

Review
------

The design above went through one review, independent of its design,
working cases through the RTL and the plan. Its four findings are rows
E1 to E4 of doc/design_review.rst, each with its fix; the text above is the
fixed version.
