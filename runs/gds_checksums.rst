.. ============================================================================
.. gds_checksums.rst : GDS checksums of one final DEF
.. ============================================================================

=========================================
GDS checksums of releases 1.0 to 3.0
=========================================

Release 1.5's GDS written by the development build has the SHA-256
0f398dc5dc7fe313 (first 16 hex digits), and the one handed off in record run
R23 had 859aa52b1a10cbb9 (integration notes, section 6.9). Both were written
from final DEF e1b67aba. The stream is written by ``flow/merge_gds.py`` in
KLayout 0.30.8 from the final DEF, the platform's LEF files and the GDS of
the three cell libraries.

1. Cause
========

Release 1.5's stream was written twice from ``build/final/nulling_engine.def``
into a scratch folder outside the build folder, 79 s apart. The command line
is the Makefile's GDS rule for ``RELEASE=1.5`` with only the output changed,
and each write took about 12 s::

    klayout -zz -r flow/merge_gds.py -rd design_def=build/final/nulling_engine.def \
      -rd out=$SCRATCH/old_a.gds -rd layer_map=$PLATFORM_DIR/KLayout/asap7.lyt \
      -rd lefs="$TECH_LEF $CELL_LEFS $MACRO_LEFS" -rd gds="$GDS_FILES"

Both files are 110,315,120 bytes long and their checksums differ. ``cmp -l``
found 2,648 differing bytes. A short reader of the GDS record stream, used for
this run and not kept in the repository, put every one of them in the
modification and access dates of the BGNLIB record and of the 661 BGNSTR
records, which the writer fills with the time of writing. The other records
of the 12,161,931 in each file are equal. The header dates read as follows::

    old_a.gds   BGNLIB  2026-12-23 05:43:53  (both dates)
    old_b.gds   BGNLIB  2026-12-23 05:45:12  (both dates)

Release run R27 wrote release 1.5's stream again in an empty build folder from
the same DEF. Its file and the development build's differ in the same 662
records and nowhere else. R23's stream is no longer kept, so it was not
compared byte by byte. The script and the Makefile rule have not changed since
the flow was first committed, so the dates are taken as the cause of R23's
different checksum as well.

The stream held two more fields that do not come from the layout. Its library
name was ``asap7sc7p5t_28_SL``, because the reader keeps the library name of
the last cell GDS read and the writer uses it, so the name would follow the
order of the cell libraries. Each instance carries its DEF name as a property
(attribute 1), which is layout content and was equal in both writes. No other
date, path or host name was found in the records.

2. Fix
======

``flow/merge_gds.py`` now writes with ``gds2_write_timestamps`` off, which
leaves every date field at zero, and with the library name set to the top
cell's (``nulling_engine``). The files are 4 bytes shorter than before because
of the shorter library name.

Two writes of release 1.5 by the new script, 77 s apart, gave the same
SHA-256 (90d0bad0a5ce5c8c), and two writes of release 2.0, 7 minutes apart,
gave 88d2588add5914d6 both times. For each of the nine layouts below, the new
stream and the one in the build folder hold the same number of records and
differ only in the BGNLIB, LIBNAME and 661 BGNSTR records.

Every layer was compared between the old stream in the build folder and the
new one for releases 1.5 and 2.0, with no layer allowed to change::

    python3 scripts/mask_changes.py build/final/nulling_engine.gds $SCRATCH/new/1.5.gds \
      --top nulling_engine --layer-map $PLATFORM_DIR/KLayout/asap7.lyt --threads 4

The comparison of release 2.0 took ``build/release-2.0/final/nulling_engine.gds``
and ``$SCRATCH/new/2.0.gds``. Both ended as follows (release 1.5 shown)::

    mask_changes: nulling_engine.gds against 1.5.gds, top nulling_engine compared flat, 42 layers
    Allowed to change: nothing
    Times: reading and counting 7.1 s, XOR on 4 threads 65.8 s, texts 14.5 s, total 87.4 s
    PASS 42 layers compared, none changed

3. Checksums
============

Each release's stream was written by the new script from the final DEF in its
build folder (``build/release-1.0/final`` to ``build/release-1.4/final``,
``build/final`` for release 1.5, and ``build/release-2.0-flow/final``,
``build/release-2.0-swap/final`` and ``build/release-2.0/final``). The DEF is
given by its first 8 hex digits and the old stream by its first 16. The
checksums of the new streams are given in full in the table below.

========== ======== ================ ================================================================ ===========
Release    DEF      Old GDS          New GDS (SHA-256)                                                Bytes
========== ======== ================ ================================================================ ===========
1.0        ab56d4bb 283968f59bf8c713 77d48323b73fee44c866fe5e866dbd912402e9d83403fc485f2f6c5e8abf720f 109,871,032
1.1        9389a07c b39adbfc3ba87b38 b6d5559300e44bb8cdb5c26ecacb1c4f3d3a2f8061b13d079587cf8921e6da33 109,918,240
1.2        ce3d5d99 568b93a574f44aa3 51d5a49e00302d790a359b65b4432b1747f4d3a9c0243d78757b4d563693d30f 109,920,780
1.3        81f888dd 7e4f974110b70ea5 e33b5479385d5aa29cfcb7fe34b3307438fa13b6e3c9acbc62313863c1e31bc9 109,918,036
1.4        8ac6a92a 9ee6d1ab6cf3114f a670595c6fac5f7e7d93953d16b4ba8fda8849f68d5680861b809b5b7ca3eec8 110,277,362
1.5        e1b67aba 0f398dc5dc7fe313 90d0bad0a5ce5c8ca3baed97fab854b6fedc2bd0fe95a4079cde8ebac32e9c9a 110,315,116
2.0-flow   37ff6d38 756b7921d4e9bccf cc158dd347e6a791527779ab0a7a078cceeb04096063856754213fc9035f5dbb 112,410,202
2.0-swap   214daf37 0b4efbfa69061019 085f9b76ce70c5f57ea246bb7511d290d436c2c1fe1e8e03ba991bff20075e5c 112,404,886
2.0        e5f23ead 82819b74458d1d74 88d2588add5914d606f5d73f9869711ba56b29730ccf7e8b8732558283e2351d 112,855,434
3.0-flow   b90f3b8f -                e48312ed7a14f32832dcd61e9542c2f3c1855c85d3057aceb4ceb250dbae3e8f 108,297,872
3.0-swap   0a436190 -                567598b123920f13a6edb85fd23b68ab5dbd3a38ea34a8a0cd6d2e17b5f3bc0b 108,295,124
3.0        a6a73554 -                eac8213fc28b836ae546db54beaecd963d411bbb2c69103a5cd4150fc2b43d7a 108,780,302
========== ======== ================ ================================================================ ===========

4. Not checked
==============

- The sign-off's DRC and LVS did not run on the new streams of releases 1.0
  to 2.0 when this record was written. They passed later on release 2.0's
  new stream in run R32 and on release 1.5's in run R33 (runs record of
  release 3.0). No reader but KLayout and the sign-off's decks was tried
  with zeroed dates.
- The layer comparison ran for releases 1.5 and 2.0 only. The other seven
  layouts were compared record by record alone.
- The GDS checksums in the integration notes, sections 6.5 to 6.9 and 8.2,
  belong to streams with dates and cannot be written again. The statement in
  section 6.5 that a GDS checksum changes at every build does not hold for
  the new script.
- The finish stage's hash took in the script when this record was written.
  The Makefile now makes the script an input of the GDS rule alone, so a
  change to it writes each GDS again without running the finish stage.
- Release 3.0's streams were written by the new script in the build of
  record run R30 and are listed above. The sign-off's DRC and LVS passed on
  release 3.0's stream in R30.
- Runs R31 and R32 built releases 1.0 to 1.5, 2.0 and 3.0 again in fresh
  clones with empty build folders, and every stream had the checksum of the
  table above.

5. Checksums after the scan enable fix
======================================

The scan enable fix of runs R34 to R41 (``runs/r34_handoff.rst``) changed the
final layouts of releases 1.5, 2.0 and 3.0 and of their layout steps. Each
stream below was written in the development build of R34 and again in the
fresh clones of record runs R36 and R37 from the same final DEF, and all
three builds gave the checksums of the table. Releases 1.0 to 1.4 keep the
checksums of section 3. Release run R42, in a fresh clone at commit
a736da4, wrote the streams of releases 1.0 to 1.5 once more, with the
checksums of section 3 and of release 1.5's row below.

========== ======== ================================================================ ===========
Release    DEF      GDS (SHA-256)                                                    Bytes
========== ======== ================================================================ ===========
1.5        fa25af3f 2073c6cae288ac1fa6398f68ed13668ac7515fadc7a1cc46c2f65cca9b059760 110,317,484
2.0-flow   cf15243f b558e7d7e324562c446e37aa0e13b21113164774a169d5abf8a6519fce053572 112,408,614
2.0-swap   e0566d53 e9bdc0c1e173b2a2940c0af7e547cf0f9e0026be59494bdaeaf524e8f6b8f814 112,403,298
2.0        7f28a374 8b2e269a6c1dcd020c486f50a7ae9cacbbb149cd1ea16558316615f8927e460a 112,853,846
3.0-flow   3b01ee3c f05c2f311822d4775a280401cb1cb3d09ecc7268f3d6ed5fd8e4f34945ad95f1 108,297,184
3.0-swap   484b6e58 0035c8c0bb3f7d0b9c1bdfb2961bdadd9482c44a843fccbbb4cc3aa0520cfcce 108,294,436
3.0        89b35a1d ecba079dc5018296bf6322816d884aea0ee0f46ae41b665791c4a5d10c58b7c6 108,779,614
========== ======== ================================================================ ===========
