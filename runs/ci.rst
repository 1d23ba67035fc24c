Continuous integration from a fresh clone
=========================================

``.ci/run`` was run in a fresh clone of commit 7fe60c4, with an empty home
folder, an empty build folder and only the machine's tool paths in the
environment, at a lowered priority beside the flow's own runs. It installed
pytest from PyPI (Icarus Verilog was already on the path, so apt was not
called) and ran ``make ci``, the README's test command, in about 29 minutes::

    pass four-state (13 s)
    pass lint (43 s)
    pass lock (1 s)
    pass model (29 s)
    pass tile-abstract (392 s)
    pass tile-early (79 s)
    pass tile-floorplan (4 s)
    pass tile-flow (931 s)
    pass tile-function (372 s)
    pass top-early (177 s)
    pass top-function (920 s)
    pass top-synth (140 s)
    12 passed, 0 failed

The apt branch of ``.ci/run`` (iverilog missing from the path) was not
exercised by this run.

The same was repeated on commit 597b396, after the stronger special and
backpressure cases and the bench assertion on ``scan_en`` and ``test_mode``,
in about 29 minutes beside the top's global route::

    pass model (39 s)
    pass lint (44 s)
    pass four-state (14 s)
    pass lock (1 s)
    pass tile-function (432 s)
    pass top-function (624 s)
    pass tile-flow (999 s)
    pass tile-floorplan (4 s)
    pass tile-early (89 s)
    pass tile-abstract (304 s)
    pass top-synth (171 s)
    pass top-early (178 s)
    12 passed, 0 failed

On the new machine, ``.ci/run`` was run in a fresh clone of commit d8a0f8f
with an empty build/ and ``HOME=/tmp/ci-home`` (a folder made empty for it)::

    pass model (12 s)
    pass lint (23 s)
    pass four-state (5 s)
    pass lock (1 s)
    pass tile-function (250 s)
    pass top-function (569 s)
    pass tile-flow (595 s)
    pass tile-floorplan (3 s)
    pass tile-early (50 s)
    pass tile-abstract (163 s)
    pass top-synth (80 s)
    pass top-early (92 s)
    12 passed, 0 failed

Release 1.0: ``.ci/run`` in a fresh clone of commit b7b8825 (the release
commit; later commits change only the README and records), with an empty build/ and an empty
``HOME``, 785 s::

    pass model (11 s)
    pass lint (18 s)
    pass four-state (4 s)
    pass lock (1 s)
    pass tile-function (208 s)
    pass top-function (542 s)
    pass tile-flow (481 s)
    pass tile-floorplan (2 s)
    pass tile-early (41 s)
    pass tile-abstract (124 s)
    pass top-synth (60 s)
    pass top-early (68 s)
    12 passed, 0 failed

The same checks on a fresh clone of commit 0d2bb04 (the RTL with the scan input stage
registers, the bench's 60-bit scan ports), run by ``.ci/run`` with an empty ``HOME`` and
an empty build folder::

    pass model (12 s)
    pass lint (16 s)
    pass four-state (4 s)
    pass lock (1 s)
    pass tile-function (189 s)
    pass top-function (526 s)
    pass tile-flow (473 s)
    pass tile-floorplan (1 s)
    pass tile-early (43 s)
    pass tile-abstract (149 s)
    pass top-synth (78 s)
    pass top-early (73 s)
    12 passed, 0 failed
