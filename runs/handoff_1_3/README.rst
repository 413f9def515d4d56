Hand-off manifests of release 1.3
=================================

``sacc_channel.MANIFEST`` and ``sacc_top.MANIFEST`` were written by ``make handoff TOP_ROUTE_CORES=2`` (``flow/signoff.mk``) in the release build's clone at commit 3036187, from the channel of run R17 and the top of run TR20, and are copied here unchanged. Each line gives a view's file name, size in bytes, SHA-256 checksum and the build file that it came from. The views themselves are not committed. The LEF of each level has the checksum of release 1.2's (``runs/handoff_1_2/``).

The views were first written at commit 374490d, with the flow's ``6_final.v`` as the netlist. The second writing, from the same databases, wrote ``LEVEL.v`` with the antenna diodes and added ``LEVEL.pg.v``. Every other view has the checksum of the first writing.
