==================================================
Run 17: sampled sign-off DRC seeds on release 1.1
==================================================

1. Set-up
=========

Release 1.1's sign-off (run 15) drew 62 of the die's 308 DRC windows with
one seed, although the combine-flush ECO added cells and rerouted nets over
most of the die. The sampled sign-off DRC check of release 1.1 was therefore
run with seeds 1 to 16, two runs at a time and two threads a run, from the
repository root::

    signoff run signoff/oatmeal_stb_flush.toml --only drc --seed N -j 2 \
        --out /var/cache/oatmeal-stb/drc_flush/seed_N

Each run was timed and logged to ``/var/cache/oatmeal-stb/drc_flush/seed_N.log``.
A run took 22.2 to 25.8 minutes and at most 3.2 GB resident (sampled every
15 s on seeds 3 to 16). The sixteen runs took 3 hours 16 minutes in all.
The inputs are given in the table below.

===============================  ================================  ================
File                             MD5                               SHA-256
===============================  ================================  ================
``build/flush/oatmeal_stb.def``  fe6cf52afc103f45e060648143929d65  e98dc5257e20fbbe
``build/flush/oatmeal_stb.gds``  aed26cf04c424332aa2cbac0ab8b1568  b7f897c38ac772d1
GDS, second stream               352ebd8266d10cbb32f50a1b7f5d0094  81e2c7a76a40569c
===============================  ================================  ================

While seeds 3 and 4 ran, a rebuild of the flush ECO outside this run wrote
``build/flush`` anew. The DEF came out with the same checksum and the GDS
with another, since a stream writes its own dates into the library and cell
headers. The report's checksums are taken when the report is written, so
seeds 1 and 2 name the first stream and seeds 3 to 16 the second, although
seeds 3 and 4 cut their windows from the first. The 206 windows that more
than one seed drew were compared with the stream dates left out, and every
one was the same in every seed that drew it. Every run also found the GDS
equal to the DEF (no wire, via, pin or cell missing or different).

2. Changed windows
==================

The windows that the ECO touched were found by ``scripts/eco_windows.py``,
which compares the release 1.0 DEF (``build/eco/oatmeal_stb.def``, MD5
``9b0e447caec3c1c9bf63d7c3ddf77c42``) with the release 1.1 DEF, and checks
the added logic cells against the names in ``build/flush/flush_eco.rpt``::

    python3 scripts/eco_windows.py --before build/eco/oatmeal_stb.def \
        --after build/flush/oatmeal_stb.def --report build/flush/flush_eco.rpt \
        --lef $PLATFORM_DIR/lef/asap7sc7p5t_28_{R,L,SL}_1x_220121a.lef \
              $PLATFORM_DIR/lef/fakeregfile_64x64.lef \
        --drawn /var/cache/oatmeal-stb/drc_flush/seed_{1..16}

The header, pins, blockages and power nets of the two DEFs are the same.
The differences are given below.

===============================================  =====
Difference                                       Count
===============================================  =====
Logic cells added                                251
Filler and decap cells added                     208
Filler and decap cells of another size           106
Filler and decap cells removed                   360
Cells moved                                      0
Nets added                                       257
Nets kept, with other wiring                     723
Nets removed                                     0
===============================================  =====

The 251 logic cells are the 250 cells of the new logic and the buffer
``load_slew18136``, exactly the cells that the ECO's report names. The
report counts 427 nets routed again, which are the nets that the edit stage
left for detailed routing. The DEFs differ in 980 nets, so the detailed
route and its repair rounds also changed the wiring of about 550 nets that
the edit left wired (14 of them only in one via or patch).

A cell's box comes from its LEF size and orientation. A net's boxes are
every wire, via and patch of its release 1.1 wiring, with wire points grown
by 60 nm (the M5 enclosure of VIA45). A window counts when a box overlaps it.
Every window on the grid of run 10 (22 x 14 windows of 9.6415 x 9.4693 um,
named ``cCCrRR`` from the south-west corner) that a changed cell or a net
of other wiring touches is a changed window. There are 210. Cells touch 39 of them and nets all 210.
The removed cells and the release 1.0 wiring of the changed nets lie in no
further window. Only 134 of the 210 hold a shape that itself differs. The
other 76 hold unchanged stretches of rerouted nets.

The script fails on input that it cannot read. ``tests/cases/cut_def_nets.py``
writes the release 1.1 DEF up to the first line of its middle net, and the
script rejected that DEF with exit status 1::

    cut_def_nets.py: .../cases/nets_cut.def ends after line 1309614, inside net _048578_
    FAIL  eco_windows:input .../cases/nets_cut.def: file ends inside a section

3. Result
=========

Every run passed, with no marker in a judged rule. Lines of the report of
seed 1::

    PASS  drc          3 of 3 items passed, 1449 s
            note: black boxes with no layout, taken as their LEF pins: fakeregfile_64x64
            note: the deck ran on 62 of the die's 308 windows; --seed draws others
            note: 48757 markers lie in 14 rules that stock blocks break too, and are not judged

The table below was written by ``scripts/eco_windows.py`` from the sixteen
output folders. It gives, for each seed, the windows drawn, those that no
earlier seed drew, the union so far, the changed windows drawn so far (all
210, and the 134 where a shape differs), the violations and the markers of
the unjudged rules.

====  =====  ===  =====  ==========  =============  ==========  =============
Seed  Drawn  New  Union  Changed     Shapes differ  Violations  Stock markers
====  =====  ===  =====  ==========  =============  ==========  =============
1     62     62   62     52 of 210   42 of 134      0           48757
2     62     43   105    85 of 210   64 of 134      0           49166
3     62     34   139    116 of 210  86 of 134      0           53701
4     62     23   162    133 of 210  98 of 134      0           49695
5     62     23   185    149 of 210  108 of 134     0           49445
6     62     10   195    154 of 210  113 of 134     0           48803
7     62     10   205    162 of 210  116 of 134     0           49516
8     62     6    211    166 of 210  120 of 134     0           49808
9     62     10   221    172 of 210  121 of 134     0           48005
10    62     5    226    176 of 210  123 of 134     0           51402
11    62     6    232    180 of 210  126 of 134     0           53426
12    62     7    239    183 of 210  127 of 134     0           50692
13    62     2    241    184 of 210  127 of 134     0           51566
14    62     3    244    186 of 210  127 of 134     0           47914
15    62     4    248    189 of 210  128 of 134     0           50183
16    62     3    251    190 of 210  129 of 134     0           50769
====  =====  ===  =====  ==========  =============  ==========  =============

The sixteen seeds drew 251 of the 308 windows and 190 of the 210 changed
windows. The last four seeds added two to four windows each, so the list of
changed windows was not covered and every seed up to 16 was run.

4. Windows never drawn
======================

The map shows the die with row 13 at the top (``x`` drawn, ``o`` changed
and never drawn, ``.`` unchanged and never drawn).

::

    row  0123456789012345678901
     13  ....xxxoxxxxxxoxxxoxox
     12  .xx.xxxoxxxxxxoxxxxoo.
     11  .xxxxxxxooxxxxxxxxx.o.
     10  .xxxxxxxxxxxxxxxxxxxx.
      9  oxxxxxxxxxxxxxxxxxxxx.
      8  xxxxxxxxxxxxxxxxxxxoxx
      7  xxxxxxxxxxxxxxxxxxxxxx
      6  xxxxxxxxxxxxxxxxxxxxxx
      5  oxxxxxxxxxxxxxoxxxxxxx
      4  xxxxxxxxxxxxxxxxxxxxxx
      3  .xxxxxoxxxxxxxxxxxxxxx
      2  .xxxxx.oxoxxox..xxx...
      1  ..x.xxxxoxxxxxx.xxx.x.
      0  ..xxxxx...xxx...xxx.x.

The 20 changed windows that no seed drew are listed below. Sixteen of them
overlap a register-file macro. Four lie in the standard-cell rows, and in
five of the 20 a shape itself differs.

======  ================  ================  ===============  =============================================
Window  x (um)            y (um)            Shapes differ    Changes
======  ================  ================  ===============  =============================================
c19r08  183.19 to 192.83  75.75 to 85.22    yes              ``u_combine.flush_q``, 8 of the 16 AND gates
                                                             ``flush_eco_expired_*``, 15 new and 17
                                                             rerouted nets, fill
c00r05  0.00 to 9.64      47.35 to 56.82    yes              rerouted net ``net5041``
c00r09  0.00 to 9.64      85.22 to 94.69    yes              rerouted nets ``net5041``, ``_008431_``
c14r05  134.98 to 144.62  47.35 to 56.82    yes              rerouted net ``_039033_``
c09r02  86.77 to 96.41    18.94 to 28.41    yes              rerouted net ``_015977_``
c08r01  77.13 to 86.77    9.47 to 18.94     no               rerouted nets
c07r02  67.49 to 77.13    18.94 to 28.41    no               rerouted nets
c12r02  115.70 to 125.34  18.94 to 28.41    no               rerouted nets
c06r03  57.85 to 67.49    28.41 to 37.88    no               rerouted nets
c08r11  77.13 to 86.77    104.16 to 113.63  no               rerouted nets
c09r11  86.77 to 96.41    104.16 to 113.63  no               rerouted nets
c20r11  192.83 to 202.47  104.16 to 113.63  no               rerouted nets
c07r12  67.49 to 77.13    113.63 to 123.10  no               rerouted nets
c14r12  134.98 to 144.62  113.63 to 123.10  no               rerouted nets
c19r12  183.19 to 192.83  113.63 to 123.10  no               rerouted nets
c20r12  192.83 to 202.47  113.63 to 123.10  no               rerouted nets
c07r13  67.49 to 77.13    123.10 to 132.57  no               rerouted nets
c14r13  134.98 to 144.62  123.10 to 132.57  no               rerouted nets
c18r13  173.55 to 183.19  123.10 to 132.57  no               rerouted nets
c20r13  192.83 to 202.47  123.10 to 132.57  no               rerouted nets
======  ================  ================  ===============  =============================================

The 57 windows that no seed drew are exactly those that no seed drew on
release 1.0 (run 10, section 7): ``c00r00``, ``c01r00``, ``c07r00``,
``c08r00``, ``c09r00``, ``c13r00``, ``c14r00``, ``c15r00``, ``c19r00``,
``c21r00``, ``c00r01``, ``c01r01``, ``c03r01``, ``c08r01``, ``c15r01``,
``c19r01``, ``c21r01``, ``c00r02``, ``c06r02``, ``c07r02``, ``c09r02``,
``c12r02``, ``c14r02``, ``c15r02``, ``c19r02``, ``c20r02``, ``c21r02``,
``c00r03``, ``c06r03``, ``c00r05``, ``c14r05``, ``c19r08``, ``c00r09``,
``c21r09``, ``c00r10``, ``c21r10``, ``c00r11``, ``c08r11``, ``c09r11``,
``c19r11``, ``c20r11``, ``c21r11``, ``c00r12``, ``c03r12``, ``c07r12``,
``c14r12``, ``c19r12``, ``c20r12``, ``c21r12``, ``c00r13``, ``c01r13``,
``c02r13``, ``c03r13``, ``c07r13``, ``c14r13``, ``c18r13``, ``c20r13``.
Their coordinates follow from the grid (column times 9.6415 um, row times
9.4693 um).

5. Not checked
==============

The deck has not run on the 20 changed windows of section 4 in release 1.1.
Window ``c19r08`` is the largest gap: it holds the combine buffer's new
flush register, half of the close-condition gates and their nets. The draw
left the same 57 windows undrawn on release 1.0 and release 1.1 after
sixteen seeds, so further seeds may not reach them either. No run of the deck on chosen windows was made. The register-file
macros have no layout, so nothing inside them was checked beyond their LEF
pins. The rules that stock blocks break too were not judged. Seeds above 16
were not run, and no other check of sign-off was run.
