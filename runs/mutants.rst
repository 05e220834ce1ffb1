.. ============================================================================
.. mutants.rst : surviving mutants of the full sign-off runs
.. ============================================================================

==========================
Surviving mutants
==========================

1 Runs
======

The mutant check of the full sign-off passed at both levels on the RTL of
commit ``7a42e48``: 26 or more of 30 mutants over all modules and 14 or
more of 20 in control logic were caught. Each survivor was worked through
against the RTL, and none was found to change a value that the ports show,
so each stays listed here. The reasons below are reasoning from the RTL.
Only number 99 was also simulated, with the mutant written into the RTL by
hand, in the bench's ring run at both clock ratios, where it passed. A run of the
bench at a 10 ns core clock with ``scan_mode`` set was added after an
earlier draw, because it catches a mutant of the reset bypass that the
other runs let through.

2 Slice
=======

The slice is tested in place, so each mutant is in all four copies.

====== =================================== ==========================================
Number Mutant                              Why the ports cannot show it
====== =================================== ==========================================
5      ``read_en && read_side == side``    A bank is enabled for a read in cycles
       stuck at 1 in ``bank_ce``           where it was not. A write in the same
                                           cycle still carries its own write enable,
                                           and no stage takes the extra read data,
                                           because the lanes load bank data only on
                                           their own read and beat strobes.
21, 93 ``wit_valid && !building`` and      The same widening of the streaming read
       ``!building`` stuck at 1 in         enable, during builds and gaps.
       ``bank_ce``
25     reset value of ``chunk_done``       One sum pulse leaves every slice in the
       inverted                            first cycle after reset. The top has no
                                           table open then, and its chunk counters
                                           and accumulator start again with the
                                           next table, so no result changes.
====== =================================== ==========================================

3 Top
=====

====== =================================== ==========================================
Number Mutant                              Why the ports cannot show it
====== =================================== ==========================================
95     the core reset of ``wr_ack`` and    The write request synchronizer resets to
       ``write_armed`` in ``core_regs``    1, so during a reset the mutant takes a
       removed                             phantom write, which the registers' own
                                           reset overrides, and it then waits for the
                                           request to fall as the unmutated design
                                           does.
99     ``!core_in_reset`` stuck at 0 in    The ring node no longer marks its copy of
       ``write_performed``                 the core registers stale after a write.
                                           At the specified clock ratio, and at a
                                           10 ns core clock, a fresh copy always
                                           arrives between the write's four-phase
                                           close and the next read, so a read never
                                           meets the stale copy. The guard stays for
                                           slower core clocks.
====== =================================== ==========================================

4 Low-power revision
====================

The full sign-off runs of ``mle_slice_lp`` and ``chiffonier_mle_lp`` on the
development build of commit ``4f1ed5c`` caught 27 of 30 and 19 of 20
mutants in the slice, 30 of 30 and 17 of 20 at the top. The slice's
survivors (4, 24, 28 and 91) are mutants 5, 25, 21 and 93 of section 2 on
the same lines, and the top's 94 and 98 are mutants 95 and 99 of section
3. One survivor is new to the revision's draw.

====== =================================== ==========================================
Number Mutant                              Why the ports cannot show it
====== =================================== ==========================================
108    the reset of ``read_pipe`` in the   While the core domain is in reset the
       slice control removed (top's draw)  build state is held at idle, so
                                           ``read_en`` is 0 from the second reset
                                           cycle and the pipe is empty after eight
                                           edges. The shortest core reset is 40 ns,
                                           42 cycles at 943 ps. At the 10 ns core
                                           clock of the scan-mode run it is four
                                           cycles, and up to four stale write
                                           strobes can follow the reset. They write
                                           at the old ``write_index`` before any
                                           command can reach the slice, no stream
                                           is accepted before the next build ends,
                                           and that build writes every entry that a
                                           later stream reads, so no result
                                           changes. ``make reset-short-lp`` and
                                           ``make reset-short-mutant-lp`` run 174
                                           resets of 4 to 6 cycles in every phase
                                           of the table traffic, each followed by
                                           a stream offered without a build and a
                                           checked session, on the revision and on
                                           this mutant: both pass with equal logs.
                                           The same line stands in release 1.2;
                                           this draw is the first to reach it.
====== =================================== ==========================================

No survivor sits on a clock gate's enable: the gates' enables are covered
by ``make gate-fault-lp``, which plants nine short enables and catches
each of them.

The short-reset bench (``lp/tb/read_pipe_reset_tb.sv``) fails on three
planted faults of the revision's sources: the session's stream flag reset
to 1, the slice's beat counter reset to 1, and the reset of the slice's
``building`` flag taken out. The last was planted through ``make
reset-short-mutant-lp`` with ``SHORT_RESET_MUTANT`` set to a sed
expression on the slice control, the first two in copies of the
sequencer and of the slice's address unit. With core
resets of one core cycle (10 ns), below the specified minimum of 40 ns,
the revision and the mutant give the same results as the model but the
ring reads SESSION = 2 for 300 cycles after the reset; this was not
looked into further, since such a reset is outside the specification.
