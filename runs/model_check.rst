Timing models against sign-off
==============================

The functional timing models of both revisions were timed as a single cell and compared with a sign-off
slack run on the same routed database. The layouts are those that ``make gds`` built from commit 79b943f
(RTL of commit 56f91de), and the views were written by ``make views`` with the views step of this
record's commit, which adds the typical corner. Sign-off's side is ``signoff run
signoff/puu_REVISION.toml --only slack -j 4`` with an output folder of its own:

::

   PASS  slack        36 of 36 items passed, 310 s
   figures: period_ns=6.666 setup_slack_ns=0.28033 hold_slack_ns=0.11425        (base)
   PASS  slack        36 of 36 items passed, 325 s
   figures: period_ns=6.666 setup_slack_ns=0.29053 hold_slack_ns=0.033988       (final)

``make model_check`` wraps ``puu_func_<corner>.lib`` in a netlist with the block as its only cell and reads
``puu_func.sdc`` from the same views. Lines that name inner cells, and the derates, which the arcs already
contain, are left out. Every port budget of the SDC counts from one register's clock pin, which the
wrapper does not have, so the check adds the registers' mean clock arrival that sign-off reports at that
corner instead, 5% later for a launch and 5% earlier for a capture (at the slow corner 2.498 ns for
``core_clk`` and 0.958 ns for ``host_clk`` on the base revision). Each port group's worst setup and hold
slack is then compared with sign-off's. An output's slack in sign-off is that of its own path. An input's
slack shows only where its path is the worst into the register that it reaches, since sign-off lists one
path per endpoint. A difference above 3% of the group's period fails.

The first comparison failed at the fast corner before any slack was read:

::

   Error 115: check_model.tcl line 1, library 'sg13g2_stdcell_slow_1p08V_125C' not found.

The SDC view named the slow library in every ``set_driving_cell``, because it is written with both
corners loaded, so it could not be read in a session of another corner. The views step now takes the
library's name out of those lines, and the cell is found in whichever library is loaded.

==========================  =========================  ===========================
Item                        Before                     After
==========================  =========================  ===========================
fast corner, base           SDC not read, no figures   16 checks within 0.9%
typical model               none                       written, within 1.2%
==========================  =========================  ===========================

Results on the layouts of 79b943f
---------------------------------

Every group agreed within 1.7% of its period on both revisions. Most differences left the model slightly
pessimistic, by up to 0.14 ns (``m_axis_tready`` setup on the final revision at the slow corner).

Results on the layouts of 5043ae0
---------------------------------

The layouts were built again with a fixed buffer on every pin, the PDV key-line bypass and the engines'
useful skew. Sign-off's side is the base revision's run ``--only function,logic,timing,layout,lvs`` and
the final revision's whole run, both on commit 187c710, whose layouts are those of 5043ae0.

The first comparison failed on the base revision: ``s_axis inputs`` at the slow corner read +1.426 ns in
the model and +1.830 ns in sign-off (-6.1% of the period). The fault was in the check, not the model.
Sign-off lists one path an endpoint, so an input port shows there only where its path is the worst into
its register, and the worst input paths of this layout end at ``u_ingest.s_axis_tready`` and
``buffer_count``, whose worst paths are internal. The check now times the routed netlist itself from its
ports, with sign-off's parasitics of the corner and the views' SDC, and takes the inputs' reference from
that. Outputs still come from sign-off's own report. With the inputs timed so, the same group reads
+1.442 ns against the model's +1.426 ns (-0.3%).

Every group now agrees within 1.7% of its period on the base revision and 2.1% on the final one (54 of 54
items each). The largest difference is ``s_axis inputs`` hold at the slow corner on the final revision,
where the model reads 0.139 ns better than the block (+0.531 against +0.393 ns). It is inside the 3%
limit, but it is on the optimistic side, so a top level should keep its own hold margin on the ingest
stream.

Base revision:

==============  =======  =====  ==========  =============  ===============  ===========
Port group      Corner   Check  Model (ns)  Sign-off (ns)  Difference (ns)  % of period
==============  =======  =====  ==========  =============  ===============  ===========
s_axis inputs   slow     setup  +1.426      +1.442         -0.017           -0.3
s_axis inputs   slow     hold   +0.584      +0.530         +0.055           +0.8
s_axis_tready   slow     setup  +2.367      +2.477         -0.109           -1.6
s_axis_tready   slow     hold   +0.868      +0.964         -0.096           -1.4
m_axis outputs  slow     setup  +3.218      +3.128         +0.090           +0.9
m_axis outputs  slow     hold   +0.528      +0.550         -0.022           -0.2
m_axis_tready   slow     setup  +1.481      +1.500         -0.019           -0.2
m_axis_tready   slow     hold   +0.683      +0.658         +0.025           +0.2
scan_in 0-6     slow     setup  +3.168      +3.191         -0.023           -0.3
scan_in 0-6     slow     hold   +0.601      +0.532         +0.069           +1.0
scan_in 7       slow     setup  +6.391      +6.412         -0.021           -0.2
scan_in 7       slow     hold   +0.416      +0.379         +0.037           +0.4
scan_out 0-6    slow     setup  +1.811      +1.826         -0.014           -0.2
scan_out 0-6    slow     hold   +0.817      +0.930         -0.113           -1.7
scan_out 7      slow     setup  +4.397      +4.298         +0.099           +1.0
scan_out 7      slow     hold   +2.352      +2.295         +0.057           +0.6
s_axis inputs   typical  setup  +2.347      +2.358         -0.011           -0.2
s_axis inputs   typical  hold   +0.343      +0.298         +0.045           +0.7
s_axis_tready   typical  setup  +2.924      +2.998         -0.075           -1.1
s_axis_tready   typical  hold   +0.468      +0.537         -0.069           -1.0
m_axis outputs  typical  setup  +4.025      +3.979         +0.045           +0.5
m_axis outputs  typical  hold   +0.299      +0.315         -0.016           -0.2
m_axis_tready   typical  setup  +2.933      +2.941         -0.008           -0.1
m_axis_tready   typical  hold   +0.404      +0.389         +0.015           +0.1
scan_in 0-6     typical  setup  +3.795      +3.810         -0.015           -0.2
scan_in 0-6     typical  hold   +0.358      +0.307         +0.050           +0.8
scan_in 7       typical  setup  +6.702      +6.711         -0.009           -0.1
scan_in 7       typical  hold   +0.244      +0.222         +0.022           +0.2
scan_out 0-6    typical  setup  +3.017      +3.036         -0.018           -0.3
scan_out 0-6    typical  hold   +0.447      +0.526         -0.079           -1.2
scan_out 7      typical  setup  +5.544      +5.490         +0.054           +0.5
scan_out 7      typical  hold   +1.329      +1.301         +0.028           +0.3
s_axis inputs   fast     setup  +2.859      +2.863         -0.004           -0.1
s_axis inputs   fast     hold   +0.209      +0.177         +0.032           +0.5
s_axis_tready   fast     setup  +3.239      +3.293         -0.054           -0.8
s_axis_tready   fast     hold   +0.265      +0.317         -0.053           -0.8
m_axis outputs  fast     setup  +4.483      +4.466         +0.017           +0.2
m_axis outputs  fast     hold   +0.171      +0.185         -0.013           -0.1
m_axis_tready   fast     setup  +3.744      +3.744         -0.000           -0.0
m_axis_tready   fast     hold   +0.244      +0.235         +0.009           +0.1
scan_in 0-6     fast     setup  +4.134      +4.140         -0.005           -0.1
scan_in 0-6     fast     hold   +0.221      +0.186         +0.035           +0.5
scan_in 7       fast     setup  +6.869      +6.871         -0.002           -0.0
scan_in 7       fast     hold   +0.139      +0.125         +0.014           +0.1
scan_out 0-6    fast     setup  +3.703      +3.724         -0.021           -0.3
scan_out 0-6    fast     hold   +0.246      +0.305         -0.059           -0.9
scan_out 7      fast     setup  +6.195      +6.166         +0.028           +0.3
scan_out 7      fast     hold   +0.802      +0.789         +0.012           +0.1
==============  =======  =====  ==========  =============  ===============  ===========

Final revision:

==============  =======  =====  ==========  =============  ===============  ===========
Port group      Corner   Check  Model (ns)  Sign-off (ns)  Difference (ns)  % of period
==============  =======  =====  ==========  =============  ===============  ===========
s_axis inputs   slow     setup  +1.520      +1.629         -0.109           -1.6
s_axis inputs   slow     hold   +0.531      +0.393         +0.139           +2.1
s_axis_tready   slow     setup  +2.139      +2.224         -0.085           -1.3
s_axis_tready   slow     hold   +1.100      +1.192         -0.092           -1.4
m_axis outputs  slow     setup  +3.123      +3.077         +0.046           +0.5
m_axis outputs  slow     hold   +0.477      +0.511         -0.035           -0.3
m_axis_tready   slow     setup  +1.173      +1.175         -0.002           -0.0
m_axis_tready   slow     hold   +0.509      +0.502         +0.007           +0.1
scan_in 0-6     slow     setup  +2.857      +2.972         -0.115           -1.7
scan_in 0-6     slow     hold   +0.691      +0.566         +0.125           +1.9
scan_in 7       slow     setup  +6.345      +6.344         +0.001           +0.0
scan_in 7       slow     hold   +0.422      +0.402         +0.020           +0.2
scan_out 0-6    slow     setup  +2.101      +2.136         -0.035           -0.5
scan_out 0-6    slow     hold   +0.813      +0.928         -0.115           -1.7
scan_out 7      slow     setup  +4.538      +4.447         +0.092           +0.9
scan_out 7      slow     hold   +2.212      +2.189         +0.023           +0.2
s_axis inputs   typical  setup  +2.362      +2.442         -0.080           -1.2
s_axis inputs   typical  hold   +0.318      +0.212         +0.106           +1.6
s_axis_tready   typical  setup  +2.801      +2.863         -0.062           -0.9
s_axis_tready   typical  hold   +0.595      +0.662         -0.066           -1.0
m_axis outputs  typical  setup  +3.934      +3.909         +0.025           +0.3
m_axis outputs  typical  hold   +0.276      +0.302         -0.026           -0.3
m_axis_tready   typical  setup  +2.772      +2.771         +0.001           +0.0
m_axis_tready   typical  hold   +0.295      +0.289         +0.006           +0.1
scan_in 0-6     typical  setup  +3.577      +3.662         -0.085           -1.3
scan_in 0-6     typical  hold   +0.432      +0.335         +0.097           +1.5
scan_in 7       typical  setup  +6.678      +6.676         +0.002           +0.0
scan_in 7       typical  hold   +0.241      +0.227         +0.014           +0.1
scan_out 0-6    typical  setup  +3.213      +3.245         -0.031           -0.5
scan_out 0-6    typical  hold   +0.451      +0.531         -0.080           -1.2
scan_out 7      typical  setup  +5.599      +5.547         +0.052           +0.5
scan_out 7      typical  hold   +1.289      +1.281         +0.008           +0.1
s_axis inputs   fast     setup  +2.848      +2.906         -0.058           -0.9
s_axis inputs   fast     hold   +0.199      +0.119         +0.080           +1.2
s_axis_tready   fast     setup  +3.174      +3.223         -0.049           -0.7
s_axis_tready   fast     hold   +0.336      +0.386         -0.051           -0.8
m_axis outputs  fast     setup  +4.394      +4.379         +0.015           +0.1
m_axis outputs  fast     hold   +0.159      +0.180         -0.021           -0.2
m_axis_tready   fast     setup  +3.650      +3.649         +0.001           +0.0
m_axis_tready   fast     hold   +0.173      +0.165         +0.008           +0.1
scan_in 0-6     fast     setup  +3.981      +4.043         -0.062           -0.9
scan_in 0-6     fast     hold   +0.273      +0.197         +0.076           +1.1
scan_in 7       fast     setup  +6.857      +6.855         +0.002           +0.0
scan_in 7       fast     hold   +0.131      +0.119         +0.012           +0.1
scan_out 0-6    fast     setup  +3.836      +3.867         -0.031           -0.5
scan_out 0-6    fast     hold   +0.254      +0.314         -0.060           -0.9
scan_out 7      fast     setup  +6.195      +6.167         +0.028           +0.3
scan_out 7      fast     hold   +0.807      +0.808         -0.000           -0.0
==============  =======  =====  ==========  =============  ===============  ===========

``make model_check_bad`` lengthens the setup arc of ``s_axis_tvalid`` in a copy of the slow model by
0.5 ns, and the check then fails on that group alone:

::

   FAIL s_axis inputs slow setup: model +0.926 ns, sign-off +1.442 ns, difference -0.517 ns (-7.8% of 6.666 ns)
   selftest: 1 passed, 0 failed

(base revision, layout of 5043ae0)

What was not compared:

* The reset pins' slack. Sign-off holds each reset to one core period up to its synchronizers, with the
  clock latency ignored, and that bound ends inside the block, where no Liberty arc can carry it. The
  check only holds the reset arcs' kind to sign-off's checks: setup against both clocks and no hold, as
  sign-off has recovery checks and no removal checks. Timed against its arcs, ``core_rst_n`` read
  -4.016 ns at the slow corner, because the arc against ``host_clk`` pairs edges of the two asynchronous
  clocks.
* The shift-mode models, ``scan_en`` and ``test_mode``, which each mode holds constant.
* Input ports against sign-off's own report. Their reference is the block timed from its ports on
  sign-off's parasitics, as described above.

Results on the release 1.3 build
--------------------------------

Release 1.3's ``make signoff`` (commit e2fb83a) ran the check on all six levels against their release
runs. It failed on final_spare, 53 of 54:

::

   FAIL scan_in 0-6 slow setup: model +3.157 ns, sign-off +2.953 ns, difference +0.204 ns (+3.1% of 6.666 ns)

The fault was again in the check. Every core_clk group of that level was off the same way at the slow
corner, inputs by +0.18 to +0.20 ns in setup and outputs and input hold by -0.11 ns, which is a shift of
the budgets' reference, not of the model's arcs. The check timed the block's inputs with the views'
``puu_func.sdc``, whose budgets refer to one register picked while the views step had both corners loaded
(``gen_engine[2].u_engine.u_push_queue.entry_wrap[2]`` on final_spare). Sign-off picks the register at each
corner in a session of that corner alone, at its mean arrival (``u_front_end.gen_lane[1].u_lane.
sine_product[23]`` at 2.542 ns at the slow corner), and the model's side of the check adds that mean. On
final_spare the views' register is clocked later than the mean at the slow corner: timed with sign-off's
own constraints of that corner, the block's inputs read 0.148 ns more setup slack and 0.125 ns less hold
slack than with the views' SDC.

The check now times the inputs with sign-off's effective constraints of each corner, which its slack run
writes (``timing/func/<corner>/effective.sdc``), read with sign-off's units (loads in fF: read in pF, the
outputs' loads were a thousand times too large and their slacks 20 ns off). With them, the output
``s_axis_tready`` of final_spare, which the check takes from sign-off's report, read in the block's own
timing within 0.013 ns of that report at the slow corner, and the check passes 54 of 54 on all six levels
of the release build: largest differences base 1.7%, base_eco1 1.6%, final 1.7%, final_eco1 1.7%,
final_lp 1.9% and final_spare 1.2% of the period, each the scan outputs' hold at the slow corner, where the
model reads less slack than sign-off. The ingest hold at the slow corner, given above as the model
reading 0.139 ns better than the block on the final revision, reads 0.023 ns better (final) and 0.024 ns
(final_eco1). ``make model_check_bad`` still fails on its planted arc (-7.0% on final_spare). The tables
of each level are in ``build/checks/views/<level>/model_check.rst`` of that build, and the run record
"Release 1.3: clean make signoff of six levels" gives the inputs before and after.

The views' SDC itself still names the register picked with both corners loaded, so a top that times the
block with that file at the slow corner takes its budgets about 0.15 ns later than sign-off does
(README, open items).
