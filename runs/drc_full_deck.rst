The kit's full DRC deck on both levels (R10, TR7, TR10, R17, TR20)
==================================================================

The sign-off command runs the kit's main DRC rules at every level, but a ``--release`` run over 10,000 cells leaves out the kit's extra rules, and so did every sign-off run of the top and the channel's release runs. On the first pass's top the deck with those rules had not ended after three hours. This record is of the runs with the extra rules on.

How it was run
--------------

The top's configuration takes its deck settings from a variant file, ``signoff/sacc_top.decks_release.toml`` by default (the extra rules off, as at a release) and ``signoff/sacc_top.decks_full.toml`` with ``-D decks=full`` (the extra rules on, every time-out doubled by ``patience = 2``). Both levels were run with ``--only drc`` and an ``--out`` of their own, four at a time (``-j 4``), the top as

.. code-block:: text

   signoff run signoff/sacc_top.toml -D decks=full --only drc -j 4 --out DRC_OUT

and the channel with its own configuration, whose deck has the extra rules unless the run is a release. The command splits the extra rules into six decks and runs the main deck in tiles on a die over 1 mm2. The partitions are black boxes at the top and are checked in the channel's own run.

Release 1.0
-----------

On release 1.0's GDS (R10 and TR7, from the release build's folder), in a checkout of commit aaa6ae4:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3243 s
           pass deck: ran 862 KLayout rules; markers in .../drc
           note: black boxes, not checked inside: sacc_channel (passed in build/signoff/sacc_channel/report.json)
           note: density was not checked

   PASS  drc          3 of 3 items passed, 738 s        (sacc_channel)
           pass deck: ran 862 KLayout rules; markers in .../drc

No marker at either level. The top took 54 minutes, of which the longest of the extra decks ran 43 minutes on one core; the channel took 12 minutes.

Release 1.1
-----------

On the top of release 1.1 (TR10, in the main build at commit d7caa62, while the sign-off run of the same database ran beside it):

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3468 s
           pass deck: ran 862 KLayout rules; markers in .../drc
           note: black boxes, not checked inside: sacc_channel (passed in .../signoff/sacc_channel/report.json)
           note: density was not checked

No marker, in 58 minutes; the longest of the extra decks ran 46 minutes. The channel of release 1.1 is release 1.0's channel, so its run above stands for it. No marker had to be fixed at either level.

Release 1.3
-----------

On release 1.3's GDS (R17 and TR20, in the release build's folder, from a checkout of commit 3036187, whose flow and deck settings are those of the release), the two runs side by side with four workers each, beside the null ECO's runs:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 4050 s
           note: black boxes, not checked inside: sacc_channel (passed in build/signoff/sacc_channel/report.json)
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x32_c2_bm_bist (the kit's)
           note: density was not checked

   PASS  drc          3 of 3 items passed, 822 s        (sacc_channel)
           note: black boxes, not checked inside: RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
           note: density was not checked

Each deck item reads ``ran 862 KLayout rules``, with no marker at either level. The top took 68 minutes on a loaded machine, and its partition-edge diodes added no marker.

What was not run
----------------

The kit's density rules were not run at either level. The block has no metal fill of its own, so its density is set by the chip's fill, and the deck would fail on an unfilled block.
