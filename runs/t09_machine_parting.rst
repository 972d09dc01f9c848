t09: where two machines' builds of release 1.3 part
===================================================

A clean ``make signoff THREADS=8`` of commit 192366c (the flow of f1b625a, release 1.3) on another
machine of the same kind gave a layout that differs from run s14's from the route stage on. Its
sign-off failed on ``record`` alone (``excepted_endpoints`` 7,700 against the recorded 7,698) and its
clock-trunk check on 4 of 4,021 routed segments, a staircase of Metal2 jogs that the trunk step had
kept narrow for notches. That machine's digests of each stage's database, through the clock tree, were
given with its figures. This trial found the first stage where the builds part, its cause in the
project's own clock-tree script, and the fix. It ran on this machine on 2026-12-25 from 20:58 to 21:16.

Method
------

A stage's digest is the MD5 of the DEF that ``read_db STAGE.odb; write_def STAGE.def`` writes in
OpenROAD 26Q2 with one thread (``flow/digest.tcl``, which the flow now runs after every stage; the
synthesized netlist's digest is the MD5 of ``1_synth.v``). Three builds were compared:

- s14's build folder (this machine, commit f1b625a, kept under ``/var/cache``);
- d1: a clone of 192366c on this machine, with s14's ``1_synth.v`` to ``6_place.odb`` copied in and
  ``make cts THREADS=8`` run (the stamps matched, so only the clock-tree stage ran);
- the other machine's build, by the digests given with its figures.

Digests
-------

.. list-table::
   :header-rows: 1

   * - stage
     - s14 (this machine)
     - other machine
   * - ``1_synth.v``
     - f3c1a1a0f9317785296658853773d6b0
     - same
   * - 2_floorplan
     - 83fa510bc7918a3fe4b7fa8b4613eafa
     - same
   * - 3_macros
     - 76e13f8c29b9d032a37273b918e1d172
     - same
   * - 4_scan
     - 8018f4da6d7c4b349f039cc51c6292c9
     - same
   * - 5_pdn
     - 0ac7af6157f8e77bb65ba97dd36118d4
     - same
   * - 6_1_global_place
     - f6fa371c932a2257a634c2fe632326bd
     - same
   * - 6_place
     - b0389c0e3e641aa9257d54cae2ece478
     - same
   * - 7_1_cts_setup
     - 0dfd35e96e016e9d515181af42e24b11
     - not given
   * - 7_cts
     - 4dc26471afdaf184b39d669dedf2dc6f
     - 9be410b3bdce2c7b2a68e626d26f53fd

d1 gave s14's digests at 7_1_cts_setup and 7_cts, so this machine repeats s14. The builds part in the
clock-tree stage.

Cause
-----

``flow/cts.tcl`` takes the SRAMs' clock pins off the clock net before the tree is built and hangs each
on the least-loaded leaf net of its macro's own output registers afterwards. The macros were taken in
the order of ``lsort -unique`` over their instance handles. A handle is a string that holds the
object's memory address, so the order followed the heap's layout. Two macros can share a leaf net
(banks 6 and 7 do), and then the order decides which pin gets which net.

To show this, the clock-tree script of 192366c was run on s14's ``6_place.odb`` on this machine with
the memory layout disturbed four ways, 8 threads each, and the digest of ``7_1_cts_setup`` taken:

.. list-table::
   :header-rows: 1

   * - variant
     - script of 192366c
     - script of 6e248fb (macros in name order)
   * - as run
     - 0dfd35e96e016e9d515181af42e24b11 (s14's)
     - fdb1576919b703e0f2bdd319d699a908
   * - address randomization off (``setarch -R``)
     - 0dfd35e96e016e9d515181af42e24b11
     - fdb1576919b703e0f2bdd319d699a908
   * - ``GLIBC_TUNABLES=glibc.malloc.arena_max=1``
     - 0dfd35e96e016e9d515181af42e24b11
     - not run
   * - ``GLIBC_TUNABLES=glibc.malloc.mmap_threshold=65536:glibc.malloc.top_pad=1048576``
     - fdb1576919b703e0f2bdd319d699a908
     - fdb1576919b703e0f2bdd319d699a908
   * - a 100,000-character environment variable
     - fdb1576919b703e0f2bdd319d699a908
     - fdb1576919b703e0f2bdd319d699a908

With the old script, two of the four layouts gave another result. The DEFs of the two results differ
in 16 lines: the nets of six leaf buffers, on which four clock pins of ``u_mem_bank6`` and
``u_mem_bank7`` sit the other way round. The clock-tree stage's log and its figures are the same in both,
which is why the other machine's placement and clock-tree figures repeated s14's. The large-environment
variant, carried through the stage's four hold sessions, gave 7_cts digest
9be410b3bdce2c7b2a68e626d26f53fd, the other machine's. So the difference between the two machines is
this order and nothing else up to the routing stage; the route stage then routed a slightly different
netlist, and from there the layouts part (setup after detailed routing -0.191 ns there, +0.067 ns in
s14; 1,920 cells legalized around the trunk cells there, 1,927 in s14).

With the macros taken in the order of their names (commit 6e248fb) every variant gave the same
digest. It is the one that the other machine's order happened to give: carried through the hold
sessions as run, it gave 7_cts digest 9be410b3bdce2c7b2a68e626d26f53fd too. So from commit 6e248fb on,
this machine builds, through the clock tree, the layout that the other machine built.

After the fix
-------------

Clean builds of commit 6e248fb compared stage by stage (``runs/s20_signoff.rst`` has the full lists):

- s15 (8 threads) and s16 (6 threads) gave the same digest at every stage through routing
  (``9_route`` 13f271e60524841078ea8611199e796d): the thread count does not change this flow's
  result, so it cannot give a second layout, and ``ROUTE_SEED`` was added for that.
- s17 (8 threads, ``make eco`` with a 100,000-character environment variable and at nice 19) gave the
  digests of s15 and of s18 (commit 36bf703, the same flow up to the end of the ECO) at every stage,
  through the trunk step, each of the ECO's ten rounds and ``10_eco``
  (92ce24ebcc8aed3269f950a75b231337). Its routed figures are the other machine's: setup -0.191 ns
  after detailed routing, the ECO's first round starting from -0.266 ns, and +0.060 ns setup and
  +0.029 ns fast hold at its end.

So, on this machine, the flow gives one result whatever the memory layout (shown through the end of
the ECO) and the thread count (shown through routing), and the other machine's layout is the one that
this flow now builds.

Not shown
---------

The variants disturb only the memory layout, on one processor model (this machine's AMD EPYC). A tool
result that depends on the processor, such as floating point in a vector unit, would show only on
another model; none is known, and none was tested. The final stage and the GDS were not compared by
digest: s17 stopped after the ECO, and the GDS holds the time it was written.
