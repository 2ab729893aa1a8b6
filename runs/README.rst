.. ===========================================================================
.. README.rst  Table of the layout runs
.. ===========================================================================

===========
Layout runs
===========

Each run that decided something is listed below with the stage it reached.
WNS and TNS are setup at SS, hold is at FF. Area is the standard-cell area
of that level alone, in um2. A dash means the stage was not reached.

=====  ========  =======  ==============  ============  ======  ===========  ==========  =====  ======  ===========================
Run    Commit    Level    Stage reached   WNS (ps)      TNS     Hold (ps)    Overflow    DRC    Area    Record
=====  ========  =======  ==============  ============  ======  ===========  ==========  =====  ======  ===========================
S1     f3055ea   slice    placement       +40.1         0       -            -           -      2,102   slice_place_16.rst
S2     a68ee4b   slice    placement       +83.1         0       -            -           -      2,497   slice_place_16.rst
S3     b331022   slice    GDS, views      +48.6         0       +8.0         0           0      2,733   slice_route.rst
S4     50dc9f3   slice    sign-off        +47.0         0       +9.0         0           0      2,769   slice_outline.rst
S5     7a15bb4   slice    sign-off PASS   +59.7         0       +6.7         0           0      2,727   signoff_slice.rst
T1     c51cac1   top      synthesis       +2 (est.)     -       -            -           -      7,250   top_synthesis.rst
T2     96d7cfd   top      placement       +115.9        0       -            -           -      7,166   top_place.rst
T3     83d8a6f   top      GDS             +43.5         0       +4.8         0           0      7,830   top_route.rst
T4     a06ba6f   top      GDS, sign-off   +139.7        0       +5.9         0           0      7,819   top_route.rst
T5     a06ba6f   top      sign-off PASS   +139.7        0       +5.9         0           0      7,819   signoff_top.rst
C1     a06ba6f   both     own checks      +51.1         0       +5.7         -           -      -       own_checks.rst
S6     d5045ad   slice    sign-off slack  +52.7         0       +7.8         0           0      2,729   outline_13.rst
T6     d5045ad   top      flat timing     +123.7        0       -4.2         0           0      7,932   outline_13.rst
T7     d5045ad   top      global route    -             -       -            1           -      8,266   outline_13.rst
T8     414c68b   top      sign-off, ir    +69.9         0       +4.3         0           0      8,015   outline_13.rst
T9     1afa970   top      sign-off ir     +69.6         0       +3.9         1 (free)    0      7,953   outline_13.rst
C3     1afa970   both     sign-off PASS   +52.7/+81.8   0       +7.8/+1.1    0           0      -       signoff_a0.rst
E1     1afa970   slice    A1 change 1     +52.7         0       +7.8         0           0      2,729   a1_eco.rst
E2     1afa970   top      A1 change 2     +82.2         0       +1.1         0           0      7,953   a1_eco.rst
R1     d59bc4d   all      release PASS    +52.7/+82.2   0       +7.8/+1.1    0           0      -       release_10.rst
B1     f684717   all      bench runs      -             -       -            -           -      -       bench_runs.rst
M1     ae9a13d   slice    mutant proof    -             -       -            -           -      -       bench_runs.rst
P1     4a11405   both     slack, flat     +52.7/+81.8   0       +7.8/+1.1    -           -      -       worst_paths.rst
H1     4a11405   both     hold buffers    -             -       -            -           -      -       hold_buffers.rst
N1     8ecb2d0   both     GDS, 1.0 GHz    +32.4/+22.0   0       +6.1/-1.7    2/0         -      -       grade_1ghz.rst
N2     f2ba953   both     GDS, 1.0 GHz    +31.1/+24.6   0       +7.6/+4.8    668/0       -      -       grade_1ghz.rst
N3-N6  39524c9   both     GDS, 1.0 GHz    -             -       -            -           -      -       grade_1ghz.rst
N7     39524c9   both     GDS, 1.0 GHz    +52.7/+18.9   0       +10.8/+7.0   748/0       -      2,620   grade_1ghz.rst
N8     08c6f71   slice    sign-off PASS   +65.5         0       +10.7        0           0      2,619   grade_1ghz.rst
N9     08c6f71   top      sign-off, ir    met           0       met          -           -      -       grade_1ghz.rst
N10    08c6f71   top      own checks      +13.6         0       +10.6        -           -      -       grade_1ghz.rst
N11    9c117bd   both     GDS, 1.0 GHz    +36.9/+13.6   0       +11.7/-      -           -      -       grade_1ghz.rst
N12    5f44ba8   both     GDS, own chks   +36.9/+27.3   0       +11.7/+3.0   -           -      2,621   grade_1ghz.rst
N13    5f44ba8   slice    sign-off PASS   +33.0         0       +9.1         0           0      2,621   grade_1ghz.rst
N14    5f44ba8   top      sign-off PASS   +42.0         0       +5.1         0           0      7,583   grade_1ghz.rst
N15    006aaef   both     A1 changes      -             -       -            -           -      -       grade_1ghz.rst
N16    006aaef   slice    A1 sign-off     +32.4         0       +9.1         0           0      2,621   grade_1ghz.rst
N17    006aaef   top      A1 sign-off     +42.9         0       +5.4         0           0      7,583   grade_1ghz.rst
R2     bcb38ed   all      release PASS    see record    0       see record   0           0      -       release_11.rst
W1     e94ce33   slice    power, random   -             -       -            -           -      -       power_baseline.rst
W2     e94ce33   top      power, random   -             -       -            -           -      -       power_baseline.rst
Q1     ccc5293   slice    placed, B0      +1.9          0       -            -           -      -       b0.rst
Q2     3274470   top      placed, B0      -             -       -            -           -      -       b0.rst
Q3     1dea701   both     GDS, B0         +62.6/-       0       +11.1/-      0/-         0/269  2,606   b0.rst
Q4     1dea701   slice    sign-off        +60.0         0       +11.2        0           0      2,606   b0.rst
Q5     1dea701   slice    sign-off PASS   +60.0         0       +11.2        0           0      2,606   b0.rst
Q6     5d8fb09   top      tree            +114.4        0       +10.0        -           -      7,483   b0.rst
Q7     5d8fb09   top      GDS, B0         +120.1        0       +9.1         0           0      7,569   b0.rst
Q8     19e2715   top      GDS, 1.28:1     +126.9        0       +6.8         0           0      7,601   b0.rst
Q9     aa6adec   both     GDS, B0 and B1  as Q3, Q8     0       +11.1/+6.8   0           0      -       b0.rst
Q10    aa6adec   top      sign-off PASS   +136.5        0       +6.3         0           0      7,600   b0.rst
Q11    aa6adec   slice    B1 PASS         +58.6         0       +11.2        0           0      2,606   b0.rst
Q12    aa6adec   top      B1 PASS         +136.5        0       +6.7         0           0      7,600   b0.rst
Q13    aa6adec   both     B1 GDS xor      -             -       -            -           -      -       b0.rst
Q14    aa6adec   both     paths, holds    as Q5, Q10    0       +11.2/+6.3   -           -      -       b0_paths.rst
Q15    f7f6a56   top      trial, GDS      +130.0        0       +7.6         -           -      7,598   b0.rst
Q16    f7f6a56   top      trial, GDS      +118.7        0       +0.6         -           -      7,666   b0.rst
Q17    f7f6a56   top      trial, GDS      +84.2         0       -8.0         -           -      7,664   b0.rst
W3     aa6adec   slice    power, random   -             -       -            -           -      -       b0.rst
W4     aa6adec   top      power, random   -             -       -            -           -      -       b0.rst
R3     1ac1d45   all      release PASS    see record    0       see record   0           0      -       release_12.rst
G1     b68251a   all      spares, final   -             -       -            -           -      -       spares.rst
R4     7887acc   all      release PASS    see record    0       see record   0           0      -       release_13.rst
Z1     b148bb0   slice    tree, C0        -             -       -            -           -      -       c0.rst
Z2     b148bb0   slice    route, C0       +53.0 (grt)   0       +14.2 (grt)  41 (free)   388    -       c0.rst
Z3     c6e4e84   slice    GDS, C0         +70.6         0       +12.3        342 (free)  0      2,611   c0.rst
Z4     c6e4e84   top      GDS, C0         +118.6        0       +5.0         0           0      7,623   c0.rst
Z5     2ae3462   top      GDS, trial      +115.4        0       +6.8         0           0      7,679   c0.rst
Z6     2ae3462   slice    sign-off PASS   +76.0         0       +12.2        0           0      2,611   c0.rst
Z7     2ae3462   top      sign-off, part  -             -       -            -           -      7,623   c0.rst
Z8     2ae3462   top      sign-off, part  -             -       -            -           -      7,679   c0.rst
Z9     5d3e884   top      GDS, as Z4      +118.6        0       +5.0         0           0      7,623   c0.rst
Z10    5d3e884   top      sign-off PASS   +131.2        0       +5.4         0           0      7,623   c0.rst
Z11    2ae3462   slice    C1 change 1     -             -       -            -           -      2,611   c0.rst
Z12    5d3e884   top      C1 change 2     -             -       -            -           -      7,623   c0.rst
Z13    5d3e884   slice    C1 PASS         +76.7         0       +12.2        0           0      2,611   c0.rst
Z14    5d3e884   top      C1 PASS         +131.2        0       +5.7         0           0      7,623   c0.rst
Z15    5d3e884   both     own checks      +80.0         0       +6.4         -           -      -       c0.rst
Z16    5d3e884   slice    power, random   -             -       -            -           -      -       c0.rst
Z17    5d3e884   top      power, random   -             -       -            -           -      -       c0.rst
R5     4676dc3   C0, C1   release PASS    see record    0       see record   0           0      -       release_14.rst
R6     4676dc3   all      release PASS    see record    0       see record   0           0      -       release_14.rst
Y1     548e104   top      GDS, mends      +139.7        0       +6.6         0           0      7,716   release_15.rst
Y2     527ed99   top      GDS, trial      +87.9         0       +8.8         -           -      7,637   release_15.rst
Y3     18d4b36   top      GDS, trial      +113.3        0       +2.2         -           -      7,675   release_15.rst
Y4     c40b176   all      sign-off PASS   see record    0       see record   0           0      7,716   release_15.rst
Y5     c40b176   top      power, random   -             -       -            -           -      -       release_15.rst
R7     8f45e74   C0, C1   release PASS    see record    0       see record   0           0      -       release_15.rst
V1     114fb89   both     GDS, A0 mends   +50.3/+76.6   0       +8.9/+3.6    -           -      8,122   release_16.rst
V2     114fb89   both     GDS, grade      +36.9/+11.2   0       +11.7/+3.6   -           -      7,618   release_16.rst
V3     114fb89   top      grade slack     +29.0         0       +7.5         -           -      7,618   release_16.rst
V4     114fb89   all      sign-off PASS   see record    0       see record   0           0      8,122   release_16.rst
V5     114fb89   both     grade A1, own   +21.4         0       +6.9         -           -      -       release_16.rst
V6     114fb89   both     GDS, B0 mends   +62.6/+122.3  0       +11.1/+2.9   -           -      7,640   release_16.rst
V7     114fb89   both     B0 A1, own      +80.2         0       +5.1         -           -      -       release_16.rst
V8     114fb89   top      hold on paths   -             -       -            -           -      -       release_16.rst
V9     114fb89   top      B0 slack        +133.9        0       +6.0         -           -      7,640   release_16.rst
V10    114fb89   top      grade power     -             -       -            -           -      -       release_16.rst
V11    114fb89   top      A0 random pwr   -             -       -            -           -      -       release_16.rst
R8     ba06ca0   A0, A1   release PASS    see record    0       see record   0           0      -       release_16.rst
R9     5887344   grade    release PASS    see record    0       see record   0           0      -       release_16.rst
=====  ========  =======  ==============  ============  ======  ===========  ==========  =====  ======  ===========================

Runs N1 to N17 are the 1.0 GHz grade, built with ``make GRADE=1ghz``. Their
figures for N1 to N7, N11 and N12 are the flow's own (slice/top), the others
the sign-off command's or the own scripts'. N3 to N6 are working states of
commit 39524c9 whose figures are in the record, and N9 stopped on the drop
analysis after its slack check passed. Their global
route overflow is on edges that still have free tracks, as the flow lets
through.

Runs Q1 to Q17, W3 and W4 are B0 and B1, built with ``make GRADE=b0``.
Q3, Q7 and Q8 give the flow's own figures, Q4, Q5 and Q10 to Q12 the sign-off
command's. Q9 rebuilt both levels from one commit with the DEF files of Q3's
slice and Q8's top, and Q10 to Q14, W3 and W4 read that build. Q15 to
Q17 are trials on the top's hold buffers, with the flow's own figures. W3 and W4 are
power-only runs on the random benches through the study configurations.

B1 ran the function checks of all four configurations on the benches of
commit f684717, M1 the proof of the slice's survivor 29. P1 and H1 read the
A0 layouts rebuilt from commit 4a11405, which are those of release 1.0.

G1 measured the spare cells of every level's final layout in the build of
run R3, for releases 1.0 to 1.2, with the own spare check.

Runs Z1 to Z17 are C0 and C1, built with ``make GRADE=c0``. Z1 to Z5 and
Z9 give the flow's own figures (Z2's at global route, where its overflow
is on edges with free tracks), Z6, Z10, Z13 and Z14 the sign-off command's,
and Z15 the own checks' flat timing. Z7 and Z8 were stopped before their
last checks. Z9 rebuilt Z4's top with the same DEF checksum, and Z10 to
Z17 read that build.

R5 and R6 are release 1.4's two clean runs of commit 4676dc3, each in a
session of its own: R5 is ``make signoff-c0`` for C0 and C1, and R6
rebuilds and signs off the twelve configurations of releases 1.0 to 1.3
(``make signoff-released``). A first start of R6 was stopped when its
session's machine was shut down, and R6 was made again from the start.

Runs Y1 to Y5 are C0 and C1 with the walk mends, built with ``make
GRADE=c0``. Only the top was laid out again, and every run reads the slice
of run Z3. Y1 to Y3 give the flow's own figures. Y3 is Y2 with a trial
setting of the tree that was not committed. Y4 rebuilt Y1's top with the
same DEF checksum and ran the sign-off command with ``--record`` on the four
configurations; its figures are the top's, C0 then C1. Y5 is the top's
power on the random bench through the study configuration. R7 is the clean
``make signoff-c0`` of release 1.5's commit 8f45e74.

Runs V1 to V11 are A0, the 1.0 GHz grade and B0 laid out again with the
walk mends, in one working tree of commit 114fb89. Only the tops changed:
every slice keeps its release's final DEF. V1, V2 and V6 give the flow's
own figures (slice/top). V3, V9 and V10 ran some checks of the sign-off
command alone on a top: slack for the grade and B0, routing for both and
power for the grade. V4 is the sign-off of A0's four configurations with
``--record``, on V1's build. V5 and V7 made the A1 changes on the grade and
B0 and ran their own checks, GDS comparison, hand-off views and pictures;
their figures are the top's flat timing. V8 counted the hold buffers on the
100 worst setup paths of the grade's and B0's tops. V11 is A0's top power
on the random bench through the study configuration. R8 is the clean ``make
signoff-a0`` of commit ba06ca0 and R9 the clean ``make signoff-1ghz`` of
commit 5887344, the two runs of release 1.6. B0's relaid top was not signed
off, and B0 is withdrawn.

Figures that rest on the SRAMs' typical-only Liberty view are estimates,
since the kit ships no slow or fast view of the macros.
