.. ============================================================================
.. eco_chal_stale.rst : engineering change note, stale-challenge flag
.. ============================================================================

==================================================
Engineering change: stale-challenge flag (1.2)
==================================================

The changed top of release 1.2 flags a build that uses a challenge which no
CHAL has written since the previous build start. The change is made on the
routed top of release 1.1 as a functional ECO. The slice is not touched, and
the frozen design of 1.1 still builds as it was.

1 Request
=========

A build uses the challenge registers as they stand when its BUILD starts,
and challenges keep their values across sessions. A session whose commands
miss a CHAL is therefore evaluated against the previous session's challenge,
and nothing shows it. The firmware asks for a sticky flag in STATUS.

2 Definition
============

Each of the 20 challenge registers has a written flag. A CHAL accepted
without a command error sets the flag of its variable. In the cycle in which
a BUILD starts, STATUS bit 12 (CHAL_STALE) is set if the flag of any variable
that the build uses (0 to 11 + h) is 0, and every written flag is cleared.
ERR_CLEAR bit 4 clears CHAL_STALE, and a set in the same cycle wins. A core
reset clears the bit and the flags, and a ring reset leaves them. The ring
reads the bit through the snapshot of the core registers, which grows from
76 to 77 bits.

The cases and their outcomes are the following.

=============================================== ===============================
Case                                            Outcome
=============================================== ===============================
CHAL for every v from 0 to 11 + h, then BUILD   CHAL_STALE unchanged
BUILD with one of 0 to 11 + h not written       CHAL_STALE set at build start
since the last build start
only v above 11 + h not written                 CHAL_STALE unchanged
CHAL with a command error                       sets no flag
BUILD with a command error                      never starts, changes nothing
CHAL accepted while a session streams           counts for the next build start
BUILD waiting behind an open session            flags tested and cleared when
                                                it starts
ERR_CLEAR bit 4                                 clears CHAL_STALE
ERR_CLEAR bit 4 in the cycle of a set           CHAL_STALE stays set
core reset                                      clears CHAL_STALE and the flags
ring reset                                      changes neither
=============================================== ===============================

The interface specification gives the same definition in section 3.3 and
the register bits in section 5.3.

3 RTL change
============

The change is the patch ``eco/rtl.patch`` on a copy of the RTL, which
``make eco-src`` applies in the build folder. The frozen ``rtl/`` is not
edited.

============== ===============================================================
Module         Change
============== ===============================================================
``sequencer``  20 written flags (``chal_written``), set by an accepted CHAL
               without error and cleared at build start. ``stale_set`` is
               high in the build start cycle when a used flag is 0.
``core_regs``  Sticky bit ``chal_stale`` with ERR_CLEAR bit 4, snapshot bit
               76.
``ring_node``  Snapshot copy bit 76, read as STATUS bit 12.
top            ``SNAP_W`` from 76 to 77, ``stale_set`` from the sequencer to
               the core registers.
============== ===============================================================

The new registers take the core reset like every other core register. In
the layout they join the reset distribution at its leaves beside them, not
at the trunk that the top's worst correlated path starts on (section 4).

The patches ``eco/tb.patch`` and ``eco/model.patch`` carry the same change
into the testbench and the reference model.

4 Layout steps
==============

The change is two scripted stages on the final database of the 1.1 top,
``make final-eco``. Every object is found by query.

#. The patched copy is synthesized with the top's own settings.
   ``eco/patch_cones.py`` takes the registers that the new netlist adds (23)
   and the registers of 1.1 whose next state reads one of them
   (``u_ring_node.access_value[12]``). Their fan-in cones in the new netlist
   are cut at registers, instantiated cells, macros and input ports, and at
   every gate whose function and inputs a gate of 1.1 already has, which is
   then reused. The cones hold 23 registers and 120 gates.
#. ``eco/insert.tcl`` creates these cells, the registers as scan flops, and
   puts each in the nearest run of filler sites to the mean of the cells it
   joins, outside the interface strips. Only fillers make room: no cell of
   1.1 moves. A cut point joins at the nearest leaf of its signal's buffer
   tree in the signal's polarity. The core reset reaches the new registers
   from three leaves in the west band (``net2347`` and ``net5832``, and
   ``net4201`` for its complement), off the trunk that leads to the result
   port. Each new register hangs on the nearest
   leaf net of its clock, at most three on a leaf, and enters the scan chain
   of its clock ahead of the nearest chained flop. The new cone of
   ``access_value[12]`` replaces three gates of 1.1, which are removed.
#. ``eco/route.tcl`` takes the wires off the nets that gained or lost pins,
   holds every other net and every cell of 1.1 (dont_touch), and routes
   globally and in detail. Hold is checked on every endpoint that the change
   reaches and padded only where it is below the routing stage's 10 ps
   margin. A setup miss would stop the stage, since its repair would size
   held cells of 1.1. The stage ends with fill of any gap and the final
   views.

The own sign-off configuration ``signoff/chiffonier_mle_eco.toml`` includes
the locked limits of the top, compares with the patched RTL and testbench,
and has a ``[frozen]`` table whose start is the 1.1 top's final layout. Its
exceptions are the three replaced gates and the 23 new clock sinks. Its
goals bound the change from the synthesized cones.

5 Verification
==============

The patched testbench predicts STATUS bit 12 in every STATUS read of every
run, and adds the cases of section 2 to the runs of the bench, which keeps
its twelve runs. Each case ends with a STATUS read over the ring. The table
gives the run that holds each case.

=============================================== ===============================
Case                                            Run
=============================================== ===============================
boundary variable 11 + h, h = 0 and 1           ``commands``
boundary variable 11 + h, h = 8                 ``core_reset``
CHAL and BUILD with command errors              ``commands``
flags cleared at build start, CHAL while a      ``commands``
session streams, BUILD waiting behind it
ERR_CLEAR bit 4 alone, and swept against a      ``commands``
build start
core reset in mid-session, CHAL and BUILD in    ``core_reset``
the first cycles after it
ring reset alone                                ``ring_reset``
=============================================== ===============================

The same runs pass on the synthesized and the final netlist in sign-off's
gate simulation, and in the four-state simulator (``make bench-sim-eco``).
The reference model's flags have tests of their own (``make
eco-model-test``), which fail on the model of 1.1. Deliberate faults in a
scratch copy of the patched RTL were caught by the bench: the boundary one
variable short, flags not cleared at build start, flags not cleared by a
core reset, ERR_CLEAR on bit 3 and a CHAL of p or more setting a flag. A
clear that wins over a set in the same cycle was not caught by the bench.
Release 1.3 adds a checker bound into the core registers, which the
four-state runs take, and ``make stale-fault-eco`` shows it stopping the
``commands`` run on such a copy (section 7).
Mutants of the patched design pass the bars (30 of 30, 18 of 20 in
control logic); the two survivors are mutants of 1.1 already argued in the
run record "Surviving mutants". Sign-off's equivalence compares the final
netlist with the synthesis of the patched RTL, and ``make scan-idle-eco``
holds the final netlist against the patched RTL with ``scan_en`` low
(equal) and free (different).

6 Figures
=========

The table gives the figures of the 1.1 top and of the changed top, from
their sign-off runs on one build (run record "Changed top of release 1.2
(stale-challenge flag)"). The clean-checkout run of release 1.2 gave the
same figures (release note 1.2).

=============================== =============== ===============
Figure                          1.1 top         changed top
=============================== =============== ===============
registers (synthesis)           3,301           3,324
cells added                     --              143 (23 registers, 120 gates)
cells removed                   --              3 gates
cells moved or resized          --              0
nets rerouted                   --              289, of which 23 moved aside
setup WNS, SS                   +117.6 ps       +117.6 ps
hold WNS, FF                    +11.3 ps        +11.3 ps
static IR drop                  1.24%           1.24%
power on the workload           159.2 mW        159.3 mW
worst RC correlated path        +4.99%          +4.99%
scan chain 16                   1,044 flops     1,066 flops
scan chain 19                   168 flops       169 flops
=============================== =============== ===============

The goals of the change pass: no cell moved (at most 0), 143 cells added (at
most 166, the 143 cells of the cones and one hold buffer for each new
register), 3 removed (at most 3), 289 nets rerouted (at most 331, the 265
nets that the change touches and a quarter more for neighbours that the
router moves aside). The worst correlated path reads 972.1 ps estimated
against 925.8 ps extracted, 0.1 ps more estimate than before, and the
other nine of the ten worst paths moved by at most 0.5 ps.

7 Not checked
=============

* The bench does not check exactly that a set of CHAL_STALE wins over
  ERR_CLEAR bit 4 in the same cycle, because the cycle in which a ring
  write acts in the core is not visible at the ports. A design in which the
  clear wins passed the bench's sweep of a BUILD against the write. From
  release 1.3 the checker ``tb/chal_stale_check.sv``, bound into the core
  registers, catches that design in the four-state runs. The sweep meets
  the case in one cycle of one run (``commands``), and sign-off's own
  bench and the netlist runs do not take the checker.
* The change was built on one base layout. Other filler runs or another
  base may need hold buffers or move other neighbours.
* The memories' views are typical-only, so power and IR figures through
  them are estimates, as for 1.1.
