compact-hash-1: the compact layout of release 1.1 held by hash
==============================================================

A clean checkout of the release 1.1 commit 312fb34, with ``build`` a new empty
folder. Command::

  make layout-compact

Synthesis through the GDS took 74 s at the pinned four threads; the flow's
final timing read setup +1.018 ns (func, slow) and hold +0.077 ns (func, fast), as in run
``release-3``. ``scripts/layout_hash.py hash`` gave::

  b85c8748c85191bc2df96f987a89d7f106559aeed959bde4138851ca3ae1bf36  def  build/compact/flow/final.def
  87a5467e626da744e401f66a5eb04492c07f02dc3588592e82023061c0d39b82  gds  build/compact/flow/final.gds

Run ``release-3``'s build of the derivative from 57ec1dd, still on disk, gives
the same two hashes. They stand in ``runs/release-1.1.layouts``, and
``make signoff`` now fails unless the rebuilt derivative matches them
(``held-compact``), as A0, ECO1 and A1 must match ``runs/release-1.layouts``.
The hash script's self-test (``make layout-hash-selftest``, in CI) is the one
that shows it failing on an edited layout.
