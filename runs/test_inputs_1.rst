Test inputs 1
=============

The small stitched netlists that the project's check cases start from
(``clu_part.v`` and ``clu_top.v``, a partition and a top with their scan
chains) lay in ``tests/fixtures/small``, the folder for files taken from
elsewhere. The project writes them, so they are test inputs of its own.

Fix
---

They move to ``tests/cases/small`` unchanged (commit ba38959), and
``scripts/checks.mk`` reads them there (``SMALL``). ``tests/fixtures`` held
nothing else and is gone; ``tests/cases`` holds every input that the project
writes for its checks, each case's bad input among them.

Result
------

==========================  ======================  ======================
figure                      before                  after
==========================  ======================  ======================
files in tests/fixtures     2                       0
check cases that read them  7                       7
==========================  ======================  ======================

The seven cases (the scan shift check on the small netlists, and the cases
that must reject an unknown output, a gated chain, a late tree, a long path,
an unknown mode and a busy idle run) run in CI's ``check-cases`` step; the
CI run of this release is in the README.
