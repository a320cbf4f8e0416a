==================================================
Run 18: the updated kit is written only on change
==================================================

1. Cause
========

In run 16 a sign-off of release 1.1 failed ``power`` and ``ir`` because a
``make handoff`` beside it called ``make kit-update``, which wrote every file
of the updated kit anew, and one Liberty file was read while it was being
written. From commit ``db4a830`` on, ``eco/kit_update.py`` builds each file in
memory and writes it only when its bytes differ from the file on disk. A
changed file is written in full under a temporary name and renamed into
place, so a reader sees the old file or the new one, never a part.

2. Two calls on the built kit
=============================

The kit folder ``build/kit_update`` (50 files, kit SHA-256 ``2483642f``) was
listed with size, modification time and inode, and hashed, before and after
two calls of ``python3 eco/kit_update.py build/kit_update``. Both calls ended
with ``kit_update: PASS``. Both lists were equal, so no file was written::

    call 1 exit 0
    call 2 exit 0
    stat same
    sha same

3. A kit with two files spoiled
===============================

In a copy of the kit, one line was added to ``banned_cells.txt`` and
``asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib`` was cut to one byte. One call
then rewrote exactly those two files (new size, time and inode), left the
other 48 untouched, and gave back the same hashes as the built kit::

    < ./banned_cells.txt 1731 1798125096 1343519
    > ./banned_cells.txt 1725 1798125147 1343571
    < ./lib/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib 1 1798125096 1343557
    > ./lib/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib 1513373 1798125125 1343570
    copy restored to same content

4. Not checked
==============

No sign-off was run beside an ECO or hand-off target to show the race gone;
the lists above show only that a call on an unchanged kit writes nothing.
