Hand-off manifests of release 1.3
=================================

``sacc_channel.MANIFEST`` and ``sacc_top.MANIFEST`` were written by ``make handoff TOP_ROUTE_CORES=2`` (``flow/signoff.mk``) in the release build's clone at commit 374490d, from the channel of run R17 and the top of run TR20, and are copied here unchanged. Each line gives a view's file name, size in bytes, SHA-256 checksum and the build file that it came from. The views themselves are not committed. The LEF of each level has the checksum of release 1.2's (``runs/handoff_1_2/``).
