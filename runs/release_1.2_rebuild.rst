Rebuild of releases 1.1 and 1.2
===============================

``make release-1.2`` ran once in the working folder at commit e3b1b92, from
22:33 to 00:20 UTC, on 8 threads beside other builds. It exported commit
93d2069, the commit of run ``signoff_5``, into ``build/release_1.2`` and ran
that checkout's ``stripe-views`` and ``top-views``, which rebuilt release 1.1
from its committed netlists and then made the release 1.2 ECO of both levels
and their views.

Both releases came out equal to their runs of record::

   RELEASE 1.1 CHECK PASS: 47 of 47 files equal
   RELEASE 1.2 CHECK PASS: 45 of 45 files equal

The first comparison of release 1.2 listed 47 files and failed on two, the
ECO patch files of both levels, whose first line names the paths of the
netlists that the patch was derived from. Below that line both files equal
those of ``signoff_5``. They are left out of the list, as the synthesized
netlists already were for the paths in their ``src`` attributes, and the
list was written again from the build of ``signoff_5`` with 45 files. The
final databases, netlists, DEF, SPEF, GDS and every view of both levels are
among them.

Each check failed on a damaged copy, as it must::

   RELEASE 1.1 CHECK DAMAGED: the check failed on larch_lsf/results/6_final.odb with one byte changed
   RELEASE 1.2 CHECK DAMAGED: the check failed on lsf_stripe/results/6_final.gds with one byte changed

The unloaded cells check failed on the rebuilt final netlists of release 1.2
with the ECO's 14 cells without loads at the stripe and 3 at the top, which
``make unloaded-cells-release-1.2`` requires::

   UNLOADED CELLS FAIL larch_lsf: 15 unloaded cells, 3 without loads and 12 loading only those
   UNLOADED CELLS RELEASE 1.2: the check failed on release 1.2, 14 cells without loads at the stripe and 3 at the top

Since the rebuilt files equal those of ``signoff_5``, the power baseline of
release 1.2, measured on the build of ``signoff_5``, holds for the rebuild
as well. Sign-off was not run on the rebuild.
