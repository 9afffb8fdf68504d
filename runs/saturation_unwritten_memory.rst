Saturation flags over unwritten memory
======================================

The testbench's ``edges`` run failed in the four-state simulator at both pixel periods and passed in the sign-off's two-state simulator.
The saturation bits of ``OFFSET_L`` (bits 30 to 28) read X in offset windows 16 to 18, the three 64-line sectors ahead of the 70-line sector.
They were taken from the SAD bank's sums over history memory that had never been written, because the bank's guard against exactly that opened one word early, at 512 words.
We moved the guard to the 513th word and wrote into the specification what unwritten memory gives.
The testbench and the case files are unchanged.

Running the testbench in four states
------------------------------------

``make bench-four-state TEST=NAME PERIOD=NS`` runs one run of the testbench on the RTL of ``design.json``, with no delays, the kit's cell models and the kit's memory model in its functional form, as the sign-off's bench reads it.
It fails on the simulator's exit code, on any ``ERROR`` line and on a last line other than ``BENCH PASS``, and a run takes 1 to 2 s.
The landing checks run all twelve runs at 8.47 and 7.69 ns in about 40 s.
``case-bench-four-state`` puts the old guard back into a copy of the RTL (``tests/cases/saturation_guard_at_512.patch``), on which ``edges`` must fail with the first line below.

On the RTL of release 2.2 the target printed at 8.47 ns:

.. code-block:: text

   make bench-four-state TEST=edges PERIOD=8.47
   run edges, pixel clock 8.470 ns
   case tests/cases/edges: 3506 stimulus lines, 3456 results, 84 summaries, 22 sector marks
   ERROR 28543300: offset window 16, read at line 1622: OFFSET_0 reads X0000000, expected 00000000
   ...
   ERROR 32873300: offset window 17, read at line 2134: OFFSET_0 reads X0000000, expected 00000000
   ...
   ERROR 37233300: offset window 18, read at line 2646: OFFSET_0 reads X1000000, expected 01000000
   ...
   24 mismatches in run edges
   BENCH FAIL
   FAIL bench run edges_8.47 (exit 1), see build/bench_four_state/edges_8.47/bench.log

At 7.69 ns it failed on the same 24 reads (first ``ERROR 25963300: offset window 16, read at line 1622``).
Each window is read at its start and 20 clocks before its end, and all four lanes read X in each of the six reads.
The other eleven runs passed in four states at both periods.

Cause
-----

The case plays seven sectors of 8 lines and eight of 10 lines, then three of 64 lines, one of 70, two of 16 and a closing mark.
By the first 64-line sector every memory has been written at line indices 0 to 9 only, so its lines 10 to 63 read X.
The mark that ends that sector (line 1602) finds a framing error (64 lines against a period of 10), and the two sectors after it still read references that were written only up to line 9.

We traced window 16 back in ``u_lane0`` with a dump of the run.
Edges are the testbench's pixel edges, line ``t`` being sampled at the west ports on edge ``t``.

.. list-table::
   :header-rows: 1

   * - edge
     - signal
     - value
   * - 1173
     - ``u_memories.g_memory[1..3].u_sram.read_data``
     - X, reference word 7 of line 10 (address 87), read with current word 0 of line 10 of the first 64-line sector
   * - 1174, 1177, 1178
     - ``rotation``, ``u_window.window``, ``u_sad_bank.difference``
     - X
   * - 1179
     - ``u_sad_bank.sums``
     - X for all three references, until the next mark restarts them
   * - 1610
     - ``u_sad_bank.word_count``
     - 512, after the sector's last word, so bit 9 is set
   * - 1611
     - ``u_sad_bank.saturated`` (``stat_saturated``)
     - X, as ``word_count[9] & at_limit`` with every sum X, at the mark's word
   * - 1630
     - ``u_pix_regs.offset_read``, bits 30 to 28
     - X, loaded by the ``OFFSET_L`` read of window 16, which returns ``X0000000``

The snapshots at edges 2123 and 2635 repeat this for references 2 and 3, and then for reference 3 alone, which are still unwritten from line 10 on, so windows 17 and 18 read X as well.
At edge 3195, after the 70-line sector, every reference reads lines of the three 64-line sectors (lines 64 to 69 at the addresses of lines 0 to 5), and the bits are 111 as the case expects.

The count is set to 1 on the mark's word and counts every later word, so after a sector of 512 words it holds 512 and bit 9 opens the guard, although the RTL's comment gives 512 words or fewer as the sectors it keeps out.
A 64-line sector is exactly 512 words.
In two states the bit is 0 whatever the memories hold, because 512 samples of at most 255 add up to 130,560 at most, and that is why the sign-off's run passes.
The register read still carries a value computed from unwritten memory where the specification says that no sector of 64 lines or fewer can saturate, and where the model writes the window with the bits known to be 0 (it bounds each sum by 255 for every unwritten sample).
We therefore took it as the RTL going one word past its own rule, and not as the simulator's pessimism.

The history clear of the framing error is not the cause.
It comes at the mark (edge 1602), and the X is loaded by the snapshot after it (edge 1611).
The specification holds the bits until the next snapshot, and the model keeps them across a history clear as the RTL does.

Specification
-------------

The specification gave the saturation rule and noted that no sector of 64 lines or fewer can saturate, but it said nothing of unwritten memory or of the bits at a history clear.
Its sums and offsets details now say that:

- neither a reset nor a history clear writes the memories, and a word not written since power-up is undefined, as is every sum that takes one in, while no offset depends on it because that snapshot is invalid;
- a snapshot of 512 valid words or fewer sets no saturation bit, whatever the memories hold, and after more words a bit is 1 if its sums over written words alone reach 131071, and otherwise undefined if they took in an unwritten word;
- a history clear leaves the bits as they are, and a pixel reset clears them.

This is the rule by which the model already decides which offset windows to write.

Fix
---

.. code-block:: text

   -          saturated[r] <= word_count[9] & at_limit;
   +          saturated[r] <= (word_count == 10'd513) & at_limit;
   -      end else if (!word_count[9]) begin
   +      end else if (word_count != 10'd513) begin

``word_count`` holds the words summed since the sums last restarted, 1 after a mark's word and 0 after a pixel reset, and now stops at 513.
Moving the start to 0 at the mark would have mended the sectors between marks but left the run after a pixel reset opening at 512, so we moved the limit instead.
No two-state value changes, since no sum of 512 words reaches 131071.
The RTL is frozen, and the commit gives the failing four-state run as its reason.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - release 2.2 RTL
     - after the fix
   * - ``make bench-four-state TEST=edges PERIOD=8.47``
     - FAIL, 24 mismatches
     - ``BENCH PASS``
   * - ``make bench-four-state TEST=edges PERIOD=7.69``
     - FAIL, 24 mismatches
     - ``BENCH PASS``
   * - the other eleven runs in four states, both periods
     - pass
     - pass
   * - ``case-bench-four-state``
     - \-
     - fails with its message, 2 s
   * - ``signoff run signoff/arc_lane.toml --only lock,design,bench``
     - pass (release run)
     - PASS, 15 of 15 bench items, 31 s
   * - ``signoff run signoff/mekong_arc.toml --only lock,design,bench``
     - PASS, 16 of 16, 29 s
     - PASS, 16 of 16, 33 s
   * - the same for ``arc_lane_130mhz`` and ``mekong_arc_130mhz``
     - pass (release run)
     - PASS, 15 and 16 bench items
   * - lane mutants and coverage
     - 29 of 30, 19 of 20; 100% and 100%
     - 29 of 30, 19 of 20; 405 of 405 lines, 144 of 144 branches
   * - top mutants and coverage
     - 29 of 30, 20 of 20; 100% and 98.1%
     - 29 of 30, 20 of 20; 895 of 895 lines, 370 of 377 branches

The sign-off runs were made with ``-j 4`` and their own ``--out`` folders (``build/signoff/edges_lane``, ``edges_top``, ``edges_lane_130mhz``, ``edges_top_130mhz``), and the function runs with ``--only lock,design,bench,mutants,coverage``:

.. code-block:: text

   signoff run signoff/arc_lane.toml --only lock,design,bench --out build/signoff/edges_lane -j 4
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        15 of 15 items passed, 31 s
   SIGNOFF PARTIAL arc_lane (not signed off): 3 passed; not run: coverage, mutants, gatesim, ...

   signoff run signoff/mekong_arc.toml --only lock,design,bench --out build/signoff/edges_top -j 4
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        16 of 16 items passed, 33 s
   SIGNOFF PARTIAL mekong_arc (not signed off): 3 passed; not run: coverage, mutants, gatesim, ...

The survivors are those of the testbench note: the two estimator mutants at the lane and ``u_lane2_reset.first_stage`` at the top.
The top's draw still holds the ``sums[r][s] == SUM_MAX`` mutant of ``u_lane2.u_sad_bank.saturated``, which ``edges`` catches.

Not run, and left open
----------------------

- The change is in no layout. Both levels' layouts are release 2.2's, built from the old RTL, so nothing after synthesis was run, nor the sign-off's gate-level, equivalence and RTL checks. A release needs the lane rebuilt and the whole sign-off of all four configurations.
- A saturation bit changes at the mark's word in the sums stage (edge 1611 here), six clocks before the offsets of line 1 are loaded (edge 1617), where the specification has it change with them. No read window of the testbench falls in those clocks.
- Where a sum reaches 131071 on written words and later takes in an unwritten word, the specification gives 1 and the four-state simulator gives X. No case has such a sector.
