==================================================
Changed top of release 1.2 (stale-challenge flag)
==================================================

1 Run
=====

The changed top was built by ``make THREADS=4 final-eco`` in the build
folder ``/var/cache/chiffonier/build``, on the final layout of the 1.1 top of
the same folder, from commit ``3a55e80`` (layout scripts as in ``b000941``).
Sign-off is ``signoff run signoff/chiffonier_mle_eco.toml --record`` on that
build, after ``signoff run signoff/mle_slice.toml`` on the slice of the same
folder. The own checks ran as ``make checks-eco`` targets on the same
layout. The clean-checkout run of the release is recorded in
``runs/signoff/release_1_2.txt``.

2 Patch
=======

The patched copy synthesized to 14,577 cells and 3,324 flops, against
14,234 and 3,301 for 1.1. The netlists differ in many more gates than the
change needs, because synthesis builds the whole design anew. The cones of
the changed registers are smaller:

.. code-block:: text

   patch: 23 added registers, 1 changed (u_ring_node.access_value[12]$_DFFE_PP_), 120 gates

Without reuse of the gates of 1.1 that have the same function and inputs,
the same cones held 175 gates. Most of the 120 are the CHAL decode (index,
opcode and the compare against p) and the new read path of
``access_value[12]`` with the ring node's state decode, which the new
synthesis built from other gates than 1.1 did, so they found no twin.

3 Layout
========

The 143 new cells went into filler runs at a mean of 1.41 um from their
aims, and took 710 fillers out (57 put back in the gaps). The flags sit
beside the command register and challenge store at the west edge, the
sticky and snapshot bits beside the core registers, and the copy bit beside
the ring node's copy.

The core reset joined the new cells at three leaves of its distribution in
the west band: ``net2347`` and ``net5832`` (the reset itself) and
``net4201`` (its complement). None of them lies on the trunk that runs east
to the result port, where the top's worst correlated path starts.

.. code-block:: text

   eco: cut point u_core_reset_sync.u_bypass Y joined at net2347, net5832
   eco: cut point _15389_ Y joined at net4201

The 23 registers hang on ten leaf nets, at most three on a leaf, the
farthest 9.1 um from the nearest pin of its leaf. The 22 core flops joined
chain 16, the west chain, ahead of their nearest chained flop (1,044 to
1,066 flops), and the copy bit joined chain 19 (168 to 169).

Routing took the wires off 265 nets (143 new, 122 of 1.1 that gained or
lost pins) and held the other 21,189. Global routing ended without overflow,
detailed routing without violations. Every endpoint that the change reaches
(366) had 10 ps of hold or more at global route, so no hold buffer was
needed. Sign-off counts 289 nets rerouted. A comparison of the two DEF files
gives 286 nets with other wires, 263 of them changed nets and 23 nets of 1.1
that the router moved aside by a few tracks near new pins.

4 Results
=========

The table compares the sign-off of the 1.1 top (release run) with that of
the changed top.

=============================== =============== ===============
Figure                          1.1 top         changed top
=============================== =============== ===============
setup WNS, SS, func             +117.6 ps       +117.6 ps
hold WNS, FF                    +11.3 ps        +11.3 ps
static IR drop                  1.24%           1.24%
power on the workload           159.2 mW        159.3 mW
placed cells (own)              19,829          19,969
cell area                       2,779.2 um2     2,798.4 um2
cells added / removed / moved   --              143 / 3 / 0
nets rerouted                   --              289
worst RC path (est. / extr.)    972.0 / 925.8   972.1 / 925.8
                                ps, +4.99%      ps, +4.99%
flat timing, setup SS / hold FF +26.1 / +9.6 ps +26.1 / +9.8 ps
scan chains 16 / 19             1,044 / 168     1,066 / 169
=============================== =============== ===============

Sign-off of the changed top passed all 30 checks it ran: equivalence
against the patched synthesis, the frozen layout (ports, pins, pin order,
outline, placement and clock tree with the listed exceptions), bench,
gatesim, coverage (100% lines, 99.4% branches), mutants, crossings, DRC,
LVS, IR and the goals of the change. The own checks of the changed top all
passed: SLVT 8.1% of the top's cells, clock cells x4 or more, keep-out and
channels, IR sum 1.52%, scan flush of all 20 chains, X check on the patched
copy, the final netlist equal to the patched RTL with ``scan_en`` held low
and different with it free, RC correlation 1,000 of 1,000 paths within 5%,
and flat timing over the changed top and the slices.

5 Failures on the way
=====================

* All 17 flags of the first build hung on one clock leaf, the nearest to
  each of them. Each leaf now takes three new registers at most.
* A general hold repair at global route padded 13 scan paths of 1.1 that
  the estimate read a few picoseconds below the 10 ps margin, and put some
  buffers outside the region of the register they served. The repair is
  now limited to the endpoints that the change reaches.
* The new registers were first named with plain brackets, which the DEF and
  SPEF readers took for bus bits. Sign-off then found 76 nets without
  parasitics and could not run power and IR. The names are now escaped as
  the names of 1.1 are.
* Crossings found the ERR_CLEAR write reaching ``chal_stale`` from the ring
  domain without an entry. It is the same held write as into the other core
  registers, and the entry of the changed top lists it.

6 Not checked
=============

* Whether a set of CHAL_STALE wins over ERR_CLEAR bit 4 in the same cycle is
  not checked exactly by the bench: the cycle in which a ring write acts in
  the core is not visible at the ports, so a design in which the clear wins
  passed a sweep of the BUILD against the write (run ``commands``). The RTL
  writes the set after the clear.
* The change was built once. Another base layout or other filler runs may
  need hold buffers or move other neighbours.
* The global route of the change routes every net anew and the detailed
  router keeps the held wires, so the guides of unchanged nets are not
  compared.
