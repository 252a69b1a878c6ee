Bench tests for the survivors of run signoff-4
==============================================

Run signoff-4 passed both mutant bars, but five drawn mutants survived the bench:
7 and 21 at the partition, 21, 95 and 105 at the tile. A sixth, partition mutant
24, survived as well. We answered each with a test written from the
*Innisfail-RHT interface*, or with the reason why none can tell it from the
design. The function checks were run on commit 1fc57b9, one level after the
other at 4 threads on a shared machine:

.. code-block:: none

   signoff run signoff/rht_tile.toml -j 4 --only lock,design,bench,mutants,coverage
   PASS  bench        16 of 16 items passed, 156 s
   PASS  coverage     3 of 3 items passed, 190 s
   PASS  mutants      2 of 2 items passed, 658 s
     all 100 % (at least 85), 30 of 30 caught (0 others proved equivalent)
     control 100 % (at least 70), 20 of 20 caught (1 others proved equivalent)

   signoff run signoff/rht_subch.toml -j 4 --only lock,design,bench,mutants,coverage
   PASS  bench        15 of 15 items passed, 178 s
   PASS  coverage     3 of 3 items passed, 182 s
   PASS  mutants      2 of 2 items passed, 321 s
     note: survivor 7 (all): rtl/rht_sram_256x64.v:11: g_subbank[5].u_subbank.wd_valid stuck at 1 at pin we_in of g_subbank[5].u_subbank.u_sram.u_ram
     note: survivor 21 (all): rtl/rht_victim_table.v:208: bit 0 of 'pick_index | ({3{send_pick[m]}} & m[2:0])' stuck at 1 ...
     note: survivor 24 (all): rtl/rht_subbank.v:324: g_subbank[5].u_subbank.judge_valid stuck at 1

The bench step ran beside coverage in these runs, so its time is taken from
separate runs of ``--only lock,design,bench`` below.

Tile mutants, now caught
------------------------

- 95, bit 11 of the adder input of counter 38 (event 6, stalls, of sub-channel
  4) stuck at 0. No run counted more than 2,048 stall cycles on one
  sub-channel. The ``hammer`` run now ends with offers in every cycle on all
  eight sub-channels, on random rows of one sub-bank, until each has counted
  more than 2,048 ACTs and 2,048 stall cycles, and reads every counter back.
  With the mutant, EVENT[4][6] reads 78 where 2,126 are due.
- 105, the release of entry 4 of the victim table of sub-channel 2 stuck at 0.
  No run freed entry 4 of that table with a flagged ACT and then needed the
  entry again. The ``table`` run now fills every table of sub-channels 2 to 7
  with four pairs of detections while no credits are loaded, frees all eight
  entries with flagged ACTs, and fills them again with four pairs in the other
  rank. With the mutant, sub-channel 2 counts one detection lost and one flagged
  ACT unmatched where none are due.
- 21, the write valid of one of the sixteen decoders of the upper four word
  address bits stuck at 1, in the epoch flags of sub-bank 5 of sub-channel 4.
  The flag of the word last written in that sub-bank is then set in every cycle,
  so that word keeps its counts over a window end when its upper address bits
  select the stuck decoder.

  A first test (commit 8525827) carried victims below the threshold through the
  three hammered windows of the ``window`` run on sub-channels 4 and 7, each the
  last word written in its sub-bank. It does not catch the mutant, because its
  word on sub-channel 4 has upper bits 1 and the stuck decoder is that of 12. It
  stays in the run.

  The test that catches it (commits 5a675ab and 1fc57b9) sweeps the sixteen
  values of rank and upper two bank bits over seventeen windows of 100 cycles on
  every sub-channel.
  In each window three single ACTs leave, in every sub-bank, a last written set
  that holds a row at the weight (4, with a threshold of 6), and the same ACTs
  in the next window must count those rows from zero again. With the mutant,
  sub-channel 4 sends a request for rank 1 bank 16 row 1829.

Partition mutants left listed
-----------------------------

- 7, the SRAM write enable of sub-bank 5 stuck at 1, is equivalent at the ports.
  It adds a write of the stale write-data register at the address of every read.
  Each read is the S0 stage of an update whose write reaches the same word two
  cycles later. The only read in between is at the next cycle, and a read of the
  same word there is forwarded, so its SRAM data is not used. A core reset that
  drops the update also clears every epoch flag, and the SRAM data of a word
  with a clear flag is masked until the word is written whole.
- 24, the verdict valid of sub-bank 5 stuck at 1, is equivalent. It is used only
  with the table's lost bit, and a lost bit needs a detection in the cycle
  before, whose write sets the verdict valid in any case. Both registers are
  cleared by the same reset.
- 21, bit 0 of the victim table's pick index stuck at 1, moves the round-robin
  pointer to the odd entry above the one sent. It changes only the order in
  which waiting entries are sent. The specification leaves that order free and
  gives no bound on how long an entry may wait behind others, so no test
  written from it can tell the mutant apart. The same requests are sent, one per
  cycle while credits allow.

Each of the three also passes the ``random`` run with seeds 2 to 7.

Figures
-------

Bench times come from ``signoff run CONFIG -j 4 --only lock,design,bench`` on a
clean checkout of commit 3ae42c6 and on commit 1fc57b9, back to back on the
shared machine. The Verilator build takes most of the step and varies with the
load by more than the new tests add. The twelve runs take 3 to 5 s of the step
at 4 threads on both commits. Simulated time is exact.

.. list-table::
   :header-rows: 1

   * - Figure
     - 3ae42c6
     - 1fc57b9
   * - bench step, tile
     - 87 s (build 78 s)
     - 83 s (build 75 s)
   * - bench step, partition
     - 86 s (build 77 s)
     - 89 s (build 81 s)
   * - simulated time, twelve runs
     - 79 us
     - 88 us (``hammer`` 3 to 9 us, ``window`` 5 to 8 us)
   * - mutants caught, tile (all, control)
     - 29 of 30, 18 of 20
     - 30 of 30, 20 of 20
   * - mutants caught, partition (all, control)
     - 27 of 30, 20 of 20 (signoff-4)
     - 27 of 30, 20 of 20
   * - coverage, tile (lines, branches)
     - 99.773%, 99.01% (signoff-4)
     - 99.773%, 99.01%
   * - coverage, partition (lines, branches)
     - 99.585%, 98.413% (signoff-4)
     - 99.585%, 98.413%

The tile's mutant counts on commit 3ae42c6 come from the same command without
coverage, the partition's from run signoff-4. The tile's mutant check took 658 s
on commit 1fc57b9 and 768 s on commit 3ae42c6, the latter partly beside another
run. Gate-level runs of the bench were not repeated here.
