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

Results
-------

Every group agrees within 1.7% of its period on both revisions. Most differences leave the model
slightly pessimistic, by up to 0.14 ns (``m_axis_tready`` setup on the final revision at the slow corner).
Where the model reads better than sign-off, it is by 0.09 ns at most (``scan_out[7]`` setup, same
revision and corner). At the typical corner, which sign-off also times, the largest difference is 1.2%
on the base revision and 1.0% on the final one.

Base revision:

==============  ======  =====  ==========  =============  ===============  ===========
Port group      Corner  Check  Model (ns)  Sign-off (ns)  Difference (ns)  % of period
==============  ======  =====  ==========  =============  ===============  ===========
s_axis inputs   slow    setup  +1.523      +1.581         -0.058           -0.9
s_axis inputs   slow    hold   +0.560      +0.597         -0.037           -0.6
s_axis_tready   slow    setup  +2.350      +2.467         -0.116           -1.7
s_axis_tready   slow    hold   +0.952      +1.031         -0.080           -1.2
m_axis outputs  slow    setup  +3.201      +3.123         +0.078           +0.8
m_axis outputs  slow    hold   +0.469      +0.497         -0.028           -0.3
m_axis_tready   slow    setup  +1.278      +1.399         -0.121           -1.2
m_axis_tready   slow    hold   +0.535      +0.566         -0.031           -0.3
scan_in 0-6     slow    setup  +2.954      +2.914         +0.040           +0.6
scan_in 0-6     slow    hold   +0.562      +0.596         -0.034           -0.5
scan_in 7       slow    setup  +6.220      +6.280         -0.061           -0.6
scan_in 7       slow    hold   +0.520      +0.488         +0.033           +0.3
scan_out 0-6    slow    setup  +2.362      +2.378         -0.015           -0.2
scan_out 0-6    slow    hold   +1.046      +1.132         -0.086           -1.3
scan_out 7      slow    setup  +5.262      +5.223         +0.039           +0.4
scan_out 7      slow    hold   +1.604      +1.585         +0.019           +0.2
s_axis inputs   fast    setup  +2.897      +2.932         -0.035           -0.5
s_axis inputs   fast    hold   +0.184      +0.211         -0.026           -0.4
s_axis_tready   fast    setup  +3.234      +3.294         -0.060           -0.9
s_axis_tready   fast    hold   +0.304      +0.345         -0.042           -0.6
m_axis outputs  fast    setup  +4.483      +4.468         +0.015           +0.2
m_axis outputs  fast    hold   +0.155      +0.171         -0.015           -0.2
m_axis_tready   fast    setup  +3.668      +3.734         -0.066           -0.7
m_axis_tready   fast    hold   +0.183      +0.200         -0.017           -0.2
scan_in 0-6     fast    setup  +4.133      +4.124         +0.009           +0.1
scan_in 0-6     fast    hold   +0.186      +0.212         -0.026           -0.4
scan_in 7       fast    setup  +6.841      +6.859         -0.018           -0.2
scan_in 7       fast    hold   +0.147      +0.144         +0.004           +0.0
scan_out 0-6    fast    setup  +3.920      +3.945         -0.025           -0.4
scan_out 0-6    fast    hold   +0.331      +0.376         -0.045           -0.7
scan_out 7      fast    setup  +6.490      +6.485         +0.005           +0.1
scan_out 7      fast    hold   +0.548      +0.548         +0.000           +0.0
==============  ======  =====  ==========  =============  ===============  ===========

Final revision:

==============  ======  =====  ==========  =============  ===============  ===========
Port group      Corner  Check  Model (ns)  Sign-off (ns)  Difference (ns)  % of period
==============  ======  =====  ==========  =============  ===============  ===========
s_axis inputs   slow    setup  +1.322      +1.358         -0.036           -0.5
s_axis inputs   slow    hold   +0.257      +0.298         -0.041           -0.6
s_axis_tready   slow    setup  +2.189      +2.257         -0.067           -1.0
s_axis_tready   slow    hold   +1.109      +1.192         -0.084           -1.3
m_axis outputs  slow    setup  +3.079      +3.003         +0.076           +0.8
m_axis outputs  slow    hold   +0.489      +0.518         -0.029           -0.3
m_axis_tready   slow    setup  +1.408      +1.546         -0.138           -1.4
m_axis_tready   slow    hold   +0.767      +0.805         -0.038           -0.4
scan_in 0-6     slow    setup  +2.682      +2.654         +0.028           +0.4
scan_in 0-6     slow    hold   +0.564      +0.616         -0.052           -0.8
scan_in 7       slow    setup  +6.093      +6.134         -0.041           -0.4
scan_in 7       slow    hold   +0.641      +0.617         +0.024           +0.2
scan_out 0-6    slow    setup  +1.900      +1.889         +0.011           +0.2
scan_out 0-6    slow    hold   +1.258      +1.334         -0.076           -1.1
scan_out 7      slow    setup  +4.845      +4.752         +0.094           +0.9
scan_out 7      slow    hold   +1.966      +1.946         +0.020           +0.2
s_axis inputs   fast    setup  +2.811      +2.832         -0.021           -0.3
s_axis inputs   fast    hold   +0.085      +0.109         -0.024           -0.4
s_axis_tready   fast    setup  +3.208      +3.251         -0.043           -0.7
s_axis_tready   fast    hold   +0.329      +0.373         -0.044           -0.7
m_axis outputs  fast    setup  +4.429      +4.412         +0.018           +0.2
m_axis outputs  fast    hold   +0.164      +0.179         -0.016           -0.2
m_axis_tready   fast    setup  +3.675      +3.751         -0.076           -0.8
m_axis_tready   fast    hold   +0.253      +0.273         -0.020           -0.2
scan_in 0-6     fast    setup  +4.047      +4.045         +0.002           +0.0
scan_in 0-6     fast    hold   +0.145      +0.172         -0.027           -0.4
scan_in 7       fast    setup  +6.804      +6.819         -0.015           -0.1
scan_in 7       fast    hold   +0.180      +0.179         +0.002           +0.0
scan_out 0-6    fast    setup  +3.732      +3.767         -0.035           -0.5
scan_out 0-6    fast    hold   +0.414      +0.456         -0.042           -0.6
scan_out 7      fast    setup  +6.329      +6.303         +0.026           +0.3
scan_out 7      fast    hold   +0.690      +0.689         +0.001           +0.0
==============  ======  =====  ==========  =============  ===============  ===========

``make model_check_bad`` lengthens the setup arc of ``s_axis_tvalid`` in a copy of the slow model by
0.5 ns, and the check then fails on that group alone:

::

   FAIL s_axis inputs slow setup: model +1.023 ns, sign-off +1.581 ns, difference -0.558 ns (-8.4% of 6.666 ns)
   selftest: 1 passed, 0 failed

What was not compared:

* The reset pins' slack. Sign-off holds each reset to one core period up to its synchronizers, with the
  clock latency ignored, and that bound ends inside the block, where no Liberty arc can carry it. The
  check only holds the reset arcs' kind to sign-off's checks: setup against both clocks and no hold, as
  sign-off has recovery checks and no removal checks. Timed against its arcs, ``core_rst_n`` read
  -4.016 ns at the slow corner, because the arc against ``host_clk`` pairs edges of the two asynchronous
  clocks.
* The shift-mode models, ``scan_en`` and ``test_mode``, which each mode holds constant.
* An input path that sign-off does not list because another path into the same register is worse. The
  model's figure includes such a path, so it would make the model read worse than sign-off. No input
  group reads worse by more than 0.14 ns, within the limit.
