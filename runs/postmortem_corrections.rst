Post-mortem corrections
=======================

Two faults in the post-mortem path change the RTL for the first time since
the freeze at e1b7232. Commit 0aa8e2b holds the change, and the layout is
made again from it (run record *Release 1.1*, run ``release-1.1b``).

Turns merged after an early marker out of place
-----------------------------------------------

The post-mortem unit ended a turn only at a bucket 0 that found its divider
free. The divider takes 16 cycles and a ready cycle after each turn, so a
marker out of place 1 to 17 buckets after a regular bucket 0 did not end the
cut turn. Its sums, count and selected bucket ran on into the next turn, and
that turn's word averaged both. A cut of 18 buckets or more got a word of its
own. So the outcome of a marker glitch depended on where it fell, and a word
could hold buckets of two turns.

The sums now start again at every bucket 0, and only a bucket 0 that is not a
restart starts the divider. A turn cut short by a marker out of place gives no
word at any length, as the reference model already had it: it forms a word
only for a turn of 324 buckets. Once locked, a bucket 0 that is not a restart
comes 324 buckets after the one before, so the divider is always free there,
and the busy test was removed with the merge.

The accumulation, the stream and the pilot units were read for the same
fault. The accumulation adds each bucket into its own table entry, and a
restart marks the accumulation invalid. The pilot units update bucket by
bucket, and a restart only drops the write slots around it. None of them
carries one turn's results into the next.

Trigger level taken as an edge after reset
-------------------------------------------

The trigger's two-flop synchronizer and the flop that holds its last value
(``trigger_seen``) were cleared by the core reset. A trigger that was high
when the reset ended was then seen to rise two cycles later, and with
``PM_POST`` at its reset value 0 the buffer froze at once. It stayed frozen,
with ``triggered`` set, so a real trigger was ignored until ``PM_ARM`` was
written, which the start-up procedure does not do.

The synchronizer now has no reset, and ``trigger_seen`` loads the synchronized
trigger during reset, so both follow the pin while the reset is held. A pulse
that rises and falls while ``rst_n`` is low is ignored, and a level still high
when the reset ends is not an edge. The reset lasts at least 8 cycles, more
than the three that the synchronizer and ``trigger_seen`` need to settle, so
the four-state check still finds no unknown output after reset. The design's
other edge detectors are the SPI request and answer toggles, whose two sides
are cleared by every reset and hold 0 when it ends.

Tests
-----

The bench run ``test=postmortem`` gained two cases after its existing checks:

- A turn cut short after each of 1 to 18 buckets between full turns, with
  beam in every bucket and the pilot mask clear so that the cut buckets count
  in the fill average. ``PM_STATUS`` is read before and after, the count of
  new words is checked against the turns that the reference model saw
  complete, and the words of the full turns on either side of the cut are read
  back and compared with the model's.
- The trigger held high through a 12-cycle reset, once risen before
  ``rst_n`` falls and once while it is low. ``PM_STATUS`` must read 0x7FF after
  the release, words must be written eight turns after the lock with
  ``pm_enable`` set, and a trigger edge after that must freeze the buffer with
  ``PM_POST`` at 0.

On the RTL before the fix (7665b52, with the new bench and model) the run
failed 23 checks, every cut length among them::

    BENCH FAIL [587000029] postmortem: turn cut after 1 buckets: post-mortem entry 61 is 0x0003ffcf0d20fd6f, expected 0x0005ffd10d20fd6f for turn 152
    BENCH FAIL [1162107580] postmortem: turn cut after 13 buckets: post-mortem entry 217 is 0x0006ff3315660107, expected 0xfff7ff1c15660107 for turn 320
    BENCH FAIL [1354173553] postmortem: turn cut after 17 buckets: post-mortem entry 269 is 0xff6b002407a801da, expected 0xff4e000e07a801da for turn 376
    BENCH FAIL [1391337963] postmortem: turn cut after 18 buckets: 4 post-mortem words over turns 387 to 390, expected 3
    BENCH FAIL [1416308685] postmortem: PM_STATUS after a reset with the trigger high: register 0x0c reads 0x000307ff, expected 0x000007ff under mask 0xffffffff
    BENCH FAIL [1455832545] postmortem: PM_STATUS is 0x000307ff eight turns after the lock with the trigger still high, expected not frozen and 1 to 9 words
    BENCH FAIL [1462978707] postmortem: PM_STATUS after a reset with the trigger high: register 0x0c reads 0x000307ff, expected 0x000007ff under mask 0xffffffff

A first draft of the cut-turn case kept the pilots in buckets 0 to 31 and the
post-mortem scene's dim turns. On the old RTL it then failed only at 18
buckets, and later at most lengths but 5, 10 and 15, because a cut turn with
no bucket in the average changes nothing when merged. The case was changed to
the fill scene with the mask clear before it was committed.

On the fixed RTL all eight bench runs pass (``signoff run --only bench``); the
post-mortem run now takes 136,036 cycles against 47,390 before, and all runs
together 6.4 s of simulation. Coverage and mutants on the fixed RTL
(``signoff run --only coverage,mutants``) are in the table below.

.. list-table::
   :header-rows: 1

   * - check
     - RTL before the fix
     - fixed RTL
   * - bench, ``test=postmortem``
     - 23 checks failed
     - pass
   * - bench, other seven runs
     - pass
     - pass
   * - four-state check on the RTL
     - pass
     - pass, 0 unknown output samples from 300 to 1,000 cycles after reset
   * - coverage (sign-off's check)
     - passed in ``release-1.1a`` (its percentages were not read)
     - 100% of 916 lines and of 357 branches
   * - mutants (sign-off's check, its own draw)
     - passed in ``release-1.1a`` (its counts were not read)
     - 30 of 30 and 20 of 20 caught
