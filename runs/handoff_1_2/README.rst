Hand-off manifests of release 1.2
=================================

``sacc_channel.MANIFEST`` and ``sacc_top.MANIFEST`` were written by ``make handoff`` (``flow/signoff.mk``) in the release build of commit 69856cd, and are copied here unchanged. Each line gives a view's file name, size in bytes, SHA-256 checksum and the build file that it came from. The views themselves are not committed.
