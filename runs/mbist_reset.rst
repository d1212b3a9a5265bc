Reset during MBIST
==================

The macro datasheets allow no read or write in the cycle before and the cycle
after ``*_BIST_EN`` changes. The MBIST sequencer keeps every port of the eight
macros quiet for two cycles on each side of the edges that it makes at the
start and end of a test. A reset in the middle of a test makes one more edge:
the core reset clears the registered ``*_BIST_EN`` in each collar at the same
clock edge as the registered March enables, so ``*_BIST_EN`` falls in the
cycle after a March read or write. The wrappers' assertion of the rule is off
while reset is high and does not report it.

The case came up with the reset run's test "reset in mid-MBIST", which was
added to the bench because mutants that lose the reset of the sequencer's busy
flags passed every run. The test resets the chip 2,500 cycles into a test,
then writes and reads back gain words, checks that ``MBIST_STATUS`` and every
``MBIST_FAIL`` keep their reset values for 11,000 cycles, and runs a full test
that must pass. It passes. It cannot see the rule, because the kit's macro
model does not check it.

Probe
-----

A probe module, bound into ``bpm_sram_2p`` and ``bpm_sram_1p`` and not kept in
the repository, printed the port enables at the macro pins in the three cycles
before and the two cycles after each change of the registered ``*_BIST_EN``.
It ran in the bench build of ``signoff run --only bench`` with the reset run
(``+test=reset``, seed 1) on the frozen RTL (commit ff2b3a1, whose RTL is that
of 0aa8e2b). Some of its lines follow, with the oldest cycle first::

    edge probe: macro 0 BIST_EN 0 to 1 at 767114000, reset 0, enables before (oldest first) 100, after 00
    edge probe: macro 7 BIST_EN 0 to 1 at 767114000, reset 0, enables before (oldest first) 000, after 00
    edge probe: macro 0 BIST_EN 1 to 0 at 799325000, reset 1, enables before (oldest first) 111, after 00
    edge probe: macro 7 BIST_EN 1 to 0 at 799325000, reset 1, enables before (oldest first) 111, after 00
    edge probe: macro 0 BIST_EN 0 to 1 at 1079890000, reset 0, enables before (oldest first) 100, after 00
    edge probe: macro 0 BIST_EN 1 to 0 at 1312559000, reset 0, enables before (oldest first) 000, after 00
    BENCH PASS

No macro had an enable within two cycles of the three edges that MBIST made,
and every macro had one in each of the three cycles before the reset's edge
(32 lines in all).

.. list-table::
   :header-rows: 1

   * - ``*_BIST_EN`` edge in the reset run
     - enables in the two cycles before
     - enables in the two cycles after
   * - start of the interrupted test, all eight macros
     - none
     - none
   * - the reset, all eight macros
     - in both, and in the cycle before them
     - none
   * - start and end of the test after the reset, all eight macros
     - none
     - none

Only this one reset point was probed: the third element of the two-port
March and the second of the single-port one. No gate-level run was made for
it.

Documents and comments
----------------------

The RTL stays as it is. The access that meets the edge can only disturb the
macro contents, the interface guide already says that the tables are lost
after a reset during MBIST, and MBIST has overwritten every table by then.
Nothing at the ports differs, and the tables work after the reset. The
specification (section MBIST) now limits the rule to the edges that MBIST
makes and says that the macro contents are undefined after such a reset. The
design review's row R3 points to that paragraph, and its test column says
that the assertion is off while reset is high.

Comments in ``bpm_mbist``, ``bpm_mbist_collar``, ``bpm_sram_2p`` and
``bpm_sram_1p`` that spoke of every ``BIST_EN`` edge now say the same, each
on its own line, so no line moved. ``make synth NUM_CORES=14`` from an empty
``build/`` gave the same ``bpm_chip.v`` (MD5 3bcfe6e1086a1f640ea6e463b0f0e29e),
``bpm_chip.odb``, ``bpm_chip.sdc`` and ``stat.txt``, byte for byte, with the
changed comments and in a clean clone of the commit before them.

``make ci`` through ``.ci/run`` with an empty ``HOME``, in a fresh clone of
commit fa96d97 that holds these changes, ended with ``ci: 5 passed, 0 failed``
in 7 minutes (lock, design, bench, coverage and mutants, the flow through
placement, the early sign-off run, the floorplan check and the supply-pin
check). The stages after placement, the complete sign-off run and the
project's layout checks were not run on this change.
