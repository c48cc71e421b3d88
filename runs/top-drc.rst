Top: DRC over further draws
===========================

The sign-off command runs the DRC deck of the top on a sample of its 784
windows of about 10 um, a fifth of them (157) in each draw. Besides the
default draw of the whole sign-off run top-so-4, the drc check was run on
the same routed top (run top-8, commit c682395) with three further seeds,
each in a run of its own beside other work::

  signoff run signoff/xtc_top.toml --only drc --seed N -j 3 --out build/signoff/drc_seedN

.. list-table::
   :header-rows: 1

   * - run
     - seed
     - windows
     - not drawn before
     - violations
     - markers in rules that stock blocks break too
     - time
   * - top-so-4
     - default
     - 157
     - 157
     - 0
     - 130,980
     - 1,258 s at 10 threads
   * - drc-seed-1
     - 1
     - 157
     - 66
     - 0
     - 136,123
     - 2,529 s at 3 threads
   * - drc-seed-2
     - 2
     - 157
     - 39
     - 0
     - 140,030
     - 1,939 s at 4 threads
   * - drc-seed-3
     - 3
     - 157
     - 38
     - 0
     - 135,458
     - 1,933 s at 4 threads

Together the four draws covered 300 distinct windows of the 784 (38%), and
none found a violation. The draws overlap more than independent samples
would (91 of the first seed's 157 windows were in the default draw). The
count comes from ``scripts/drc_windows.py``, which places each window's
clipped GDS on the 28 by 28 grid by the shapes that the cut kept, and fails
on a folder without windows or on two windows at one place (both seen on
scratch folders). The other 484 windows were not checked.

Release 1.2
-----------

The routed top of release 1.2 (run top-9) was checked in the default draw
of its sign-off run top-so-5 and in two further draws, each with no
violation outside the classes that stock blocks also show.

.. list-table::
   :header-rows: 1

   * - run
     - seed
     - windows
     - new windows
     - violations
     - markers not judged
     - time
   * - top-so-5
     - default
     - 157
     - 157
     - 0
     - 130,531
     - inside the whole run
   * - drc12-seed-1
     - 1
     - 157
     - 66
     - 0
     - 136,485
     - 2,337 s at 4 threads
   * - drc12-seed-2
     - 2
     - 157
     - 37
     - 0
     - 137,387
     - 2,073 s at 4 threads

The three draws covered 260 distinct windows of the 784 (33%), counted by
``scripts/drc_windows.py``. The other 524 windows of release 1.2 were not
checked.
