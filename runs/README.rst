.. ----------------------------------------------------------------------------
.. README.rst
.. Table of the runs of level ipe
.. ----------------------------------------------------------------------------

==========
IPE Runs
==========

Every run that decided something has a record in this folder. The table below
gives each run's stage and main figures. Slack is at SS in the func mode,
with ideal clocks up to the repair stage and propagated ones from the clock
tree on, and without extracted parasitics before the final stage; R15's
slack and hold are those of its global route, before detailed routing; R16's
are those of its final stage, with extracted parasitics and the flow's
constraints (its signoff run's figures are in its record), and so are
R17's and R19's; R18's are those
of its global route, on the hub of 165 um; R20's are those of its repair on
R19's routed parasitics, before the route of the nets it touched. R21's and R22's
are those of their final stage, with extracted parasitics and the flow's
constraints; R21's hold is at SS (-23.7 ps at FF), R22's at FF (+12.8 ps at
SS). R23 is R22's routed database repaired on its own parasitics and routed
again; its figures are those of its final stage, hold at FF (+16.2 ps at
SS). R24 repeats R23 with useful skew; its figures likewise, hold at FF
(+1.6 ps at SS). R25's and R26's are those of their final stage, hold at
FF; R26's final stage reads the detailed route (``ECO=0``). R27 is R26's
routed database repaired on its own parasitics and routed again; its
figures are those of its final stage, hold at FF (-6.6 ps at SS), and its
whole signoff run (SIGNOFF FAIL on the IR drop of VDD) is in its record. R28 is a last round of slew and hold
repair alone on R27 (``make eco-round``); its figures are those of its final
stage, hold at FF (+12.3 ps at SS). R29 is R28 with the via stacks that
eight rail stretches beside the macros lacked (``make rail-round``); its
figures are those of its final stage, hold at FF (+12.3 ps at SS), and its
whole signoff run is in its record. Area is the synthesized area of cells and macros. Hold, overflow and
DRC count stay empty until a run reaches the stage that measures them.
``runs/signoff.csv`` is written by ``signoff run --record`` and holds the
figures of the last run that recorded them, the whole run on R29's final
database. R19's
DRC count is the detailed router's own; signoff's routing check also finds
no marker on R19.

=====  ================  ===================  =========  ========  =============  ======  ========  ======  ============
Run    RTL               Stage reached        Cells      WNS (ps)  TNS (ps)       Hold    Overflow  DRC     Area (um2)
=====  ================  ===================  =========  ========  =============  ======  ========  ======  ============
R01    before 6153422    synthesis            459,133                                                       86,758
R02    before 6153422    testbench
R03    before 6153422    placement            265,052    -427.0    -1,134,140                               68,300
R04    before 6d65165    global place failed  266,479                                                       68,546
R05    6d65165           testbench
R06    9c217cd           testbench
R07    as R04            placement            266,479    -1,352.5  -7,437,748                               68,546
R08    6d65165           global route         234,816    -284.1    -730,893       +10.0   174               64,380
R09    6d65165           placement            204,407    -335.4    -969,086       +2.2                      61,610
R10    a20e072           placement            166,184    -162.2    -25,140        +6.9                      58,084
R11    d01a152           placement, repair    159,097    -23.8     -373           +6.4    235               56,502
R12    d01a152           clock tree, stopped  159,119    -328.9    -91,091        -175.6                    56,502
R13    831ba2e           clock tree           159,015    -306.5    -45,285        -98.1                     56,520
R14    831ba2e           clock tree only      159,015    -323.0    -61,924        -108.4                    56,520
R15    831ba2e           signoff, partial     159,015    -330.7    -137,065       -212.4  162       21,265  56,520
R16    831ba2e           signoff, partial     159,015    -486.1    -171,070       -192.8  161       21,536  56,520
R17    831ba2e           signoff, partial     159,015    -550.2    -189,437       -276.0  152       21,943  56,520
R18    831ba2e           global route         159,015    -163.7    -56,764        -4.3    0                 56,520
R19    831ba2e           signoff, partial     159,015    -179.4    -50,353        -8.6    0         0       56,520
R20    831ba2e           repair, route fails  159,015    -86.0     -18,635        +10.7   0                 56,520
R21    831ba2e           signoff, partial     159,015    -152.7    -42,051        -3.2    0         0       56,520
R22    831ba2e           signoff, partial     159,015    -92.8     -25,506        -10.6   0         0       56,520
R23    831ba2e           signoff, whole       159,015    -96.2     -9,716         0.0     0         0       56,520
R24    831ba2e           signoff, partial     159,015    -56.1     -516           -26.2   0         0       56,520
R25    684b0f1           signoff, partial     161,853    -108.5    -6,489         +1.4    0         0       57,029
R26    8e2dd46           signoff, partial     161,938    -111.0    -50,021        -7.6    0         0       57,046
R27    8e2dd46           signoff, whole       161,938    -141.1    -21,992        -19.9   0         0       57,046
R28    8e2dd46           signoff, partial     161,938    -138.9    -21,599        +7.4    0         0       57,046
R29    8e2dd46           signoff, whole       161,938    -138.9    -21,599        +7.4    0         0       57,046
=====  ================  ===================  =========  ========  =============  ======  ========  ======  ============

The testbench runs are summarized below.

=====  ==========  =====================  ==============  ========  ========
Run    Runs pass   Update interval        Fan-out         c         k
=====  ==========  =====================  ==============  ========  ========
R02    10 of 12    11.40, then 9.26       33.30, 25.79    0.32      0.56
R05    11 of 12    9.32                   25.86           0.32      0.49
R06    11 of 12    8.92                   25.96           0.31      0.50
R10    11 of 12    8.68                   25.76           0.32      0.49
R11    10 of 12    8.20                   25.80           0.31      0.49
R25    12 of 12    7.94                   26.01           0.30      0.49
R26    12 of 12    7.92                   26.13           0.30      0.49
=====  ==========  =====================  ==============  ========  ========

From R11 the testbench holds the sequences of the second review and a
conflation check at a held ``strat_out``, which fails (``test=backpressure``)
until commit 831ba2e. From commit 43689d3 ``test=random`` passes seeds 1 to
260, and ``test=backpressure`` also fills a candidate queue behind a held
``leg_out``.
