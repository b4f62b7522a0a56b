Slice port budgets from flat timing
===================================

We timed the top and its four routed slices flat, on the signed-off layouts of both levels, with both routed netlists and each level's
extracted parasitics (one session for each mode and corner, ``scripts/flat_timing.tcl``). The
script now also measures what the top spends at every slice port and holds that against the
budgets in the slice's sign-off configuration. Flat timing passes in both modes at both corners,
but the top spends more than the budget on every group of slice ports:

.. code-block:: text

   PASS: flat timing of mee, 4 slices, mode func, corner SS: setup 14.7 ps (TNS 0.0 ps), hold 25.7 ps (TNS 0.0 ps)
   PASS: flat timing of mee, 4 slices, mode func, corner FF: setup 254.0 ps (TNS 0.0 ps), hold 9.9 ps (TNS 0.0 ps)
   PASS: flat timing of mee, 4 slices, mode shift, corner SS: setup 699.8 ps (TNS 0.0 ps), hold 25.7 ps (TNS 0.0 ps)
   PASS: flat timing of mee, 4 slices, mode shift, corner FF: setup 858.4 ps (TNS 0.0 ps), hold 9.9 ps (TNS 0.0 ps)
   FAIL: slice port budgets, top over the budget in * input setup, * output setup, scan_* input setup,
         xf_* input setup, scan_* output setup of 5 port groups of signoff/mee_slice.toml in mode func, corner SS

The layouts are those of the release run, whose routed top is shown here coloured by unit
(``scripts/unit_picture.py``); the slices' ports sit in the middle of each slice's north edge.

.. image:: 2026-12-26-release-mee-units.png
   :width: 700

Worst paths
-----------

No margin is lost at the boundary. The worst setup path at SS and the worst hold path at FF lie
inside a slice, on the same pins and with the same slack as in the slice's own routed timing
(14.67 ps and 9.89 ps in its layout reports). The slice signs off at +21.2 ps and +9.2 ps because
sign-off extracts the parasitics again. The top's worst path inside its own level is likewise
+54.3 ps flat and +66.7 ps in the top's sign-off, on the same pins. Every path that crosses a
slice's edge has at least 94.9 ps of setup slack and 31.1 ps of hold slack.

.. list-table:: Worst paths in ``func``, setup at SS and hold at FF
   :header-rows: 1
   :widths: 18 41 41

   * - kind
     - setup at SS
     - hold at FF
   * - inside one slice
     - +14.7 ps, ``u_slice3`` ``g_lane[1].u_lane.state_q[49]`` to ``u_keystream.slot_data_q[215]``
     - +9.9 ps, ``u_slice1`` ``u_mask_store.g_entry[30].data_q[62]`` to ``g_entry[26].data_q[62]`` (SI)
   * - inside the top
     - +54.3 ps, ``u_key_expand.g_sub_word[3].u_sbox.high_q[3]`` to ``u_key_expand.rk_data[2]``
     - +11.1 ps, ``key_load_data[24]`` to ``u_key_load.held_key[24]``
   * - top to slice input
     - +94.9 ps, ``u_read_path.u_mc_r.out_data[30]`` to ``u_slice3`` ``u_keystream.request_data_q[29]``
     - +31.1 ps, ``scan_in[127]`` to ``u_slice3`` ``u_keystream.request_side_q[0]`` (SI)
   * - slice output to top
     - +114.2 ps, ``u_slice3`` ``u_result.res_valid`` to the enable of ``u_integrity.u_result_gate``
     - +50.0 ps, ``u_slice1`` ``u_tag_status.ks_ready[1]`` to ``line_ready[33]``
   * - slice to top and back (``xf_ready``)
     - +206.7 ps, ``u_slice2`` ``u_keystream.xf_ready`` to its own request gate's enable
     - +216.3 ps, ``u_slice1`` ``u_keystream.xf_ready`` to ``u_keystream.request_valid_q``

In the other sessions the worst paths are inside one level: at FF in ``func`` the setup path
``noc_rready`` to the gate enable of ``u_read_path.u_noc_r.g_entry[4]`` (+254.0 ps, top), at SS
the hold path ``u_slice0`` ``g_lane[1].u_lane.state_q[102]`` to ``g_lane[0].u_lane.state_q[100]``
(+25.7 ps), and in ``shift`` the key-clock crossing ``u_key_load.held_key[1]`` to
``u_key_load.key_value[1]`` at SS (+699.8 ps) and ``key_rst_n`` to ``key_load_ready`` at FF
(+858.4 ps), with the same hold paths as in ``func``.

Budgets against the top's share
-------------------------------

For an input, the top's share is the arrival at the first cell inside the slice, counted from the
mean late clock arrival at that slice's registers, so it holds the launching register's own clock
latency. For an output, it is the time from the slice's mean early clock arrival to the top's
required time at the slice's driver of the port, less the 30 ps uncertainty. These are the
references that the slice's own timing takes from its reference register. Hold uses the early
arrival for inputs and the late one for outputs, and gives back the 8 ps hold uncertainty. Each
figure is the worst over the four slices.

.. list-table:: Slice port budgets against the top's share, ``func`` (``shift`` for the last two rows)
   :header-rows: 1
   :widths: 22 12 36 14 16

   * - ports
     - budget
     - top's share at SS (worst port)
     - least at FF
     - slice's worst port slack
   * - ``xf_*`` inputs
     - 280 ps
     - 662.9 ps (``u_slice3/xf_data[29]``)
     - 83.7 ps
     - +442.4 ps (``xf_valid``)
   * - other inputs
     - 350 ps
     - 649.4 ps (``u_slice3/bq_valid``)
     - 46.5 ps
     - +149.7 ps (``res_ready``)
   * - outputs
     - 350 ps
     - 603.7 ps (``u_slice2/res_b``)
     - 19.5 ps
     - +319.4 ps (``res_value[26]``)
   * - ``scan_in``
     - 400 ps
     - 561.2 ps (``u_slice3/scan_in[31]``)
     - 17.8 ps
     - +350.8 ps (``scan_in[9]``)
   * - ``scan_out``
     - 400 ps
     - 523.0 ps (``u_slice3/scan_out[30]``)
     - 36.3 ps
     - +293.6 ps (``scan_out[13]``)
   * - ``scan_in``, ``shift``
     - 4.0 ns
     - 4161.2 ps
     - 17.8 ps
     - +5750.8 ps
   * - ``scan_out``, ``shift``
     - 4.0 ns
     - 4123.0 ps
     - 36.3 ps
     - +5693.6 ps

The minimum budget of 0 ps holds on every group, since the top never gives less than 17.8 ps.
The maximum is kind on every group, and on 746 of the 750 ports with a path. Only four bits of
``xo_data`` stay within it (334.5 to 348.7 ps), and ``res_ready`` is just over (353.4 ps).

Cause
-----

The budgets assume a top register and repeated wire in front of each slice input and behind each
output. At SS a register's clock-to-output alone is 100 to 130 ps, and the top does logic on the
way: ``bq_valid`` is decoded from ``u_controller_port.b_id`` in five levels of OA222 and OR4
gates, ``xf_data`` passes an OA21 and an AO21 gate and six buffers and inverters from
``u_read_path.u_mc_r``, and ``res_b`` feeds the choice of the next slice in ``u_integrity``. The
boundary paths still pass because the slice's own logic behind each port is short. The slice's
sign-off gives no cover for them, though: a slice change within today's budgets could take up to
383 ps from the ``xf_*`` paths before its own check noticed.

The slice's first cell is also slower under the top's real drivers than under the budget's BUFx4
with 4 fF: 61.5 ps against 31.2 ps for ``bq_valid`` (``input7``) and 63.9 ps against 42.0 ps for
``xf_data[29]`` (``input341``). That time is not in the share, so the proposal adds a margin of
30 ps to the worst share and rounds up to 10 ps.

Proposed budgets
----------------

Taking every group to its worst share fails the slice at ``res_ready``, whose path into the
per-tag status registers is the slice's longest behind an input. ``res_ready`` therefore gets a budget of its
own from its own share, ahead of the general entry. The constraints of the slice must carry the
same delays, because sign-off holds them to be no easier than the budgets. We ran the timing
groups of the slice's sign-off (``signoff run CONFIG --only timing -j 4``) on today's
configuration and on two copies of it, each with a copy of the slice's constraints at the new
delays.

.. list-table:: Proposed budgets and the slice's port slack at SS, predicted from today's port paths and measured in trial runs of a copy of the configuration and constraints
   :header-rows: 1
   :widths: 20 10 18 10 14 14 14

   * - ports
     - now
     - worst share + 30 ps
     - proposed
     - predicted
     - trial, group budgets only
     - trial, ``res_ready`` apart
   * - ``xf_*`` inputs
     - 0.28 ns
     - 692.9 ps
     - 0.70 ns
     - +22.4 ps
     - +22.4 ps
     - +22.4 ps
   * - ``res_ready``
     - 0.35 ns
     - 383.4 ps
     - 0.39 ns
     - +109.7 ps
     - -180.3 ps (at 0.68 ns)
     - +109.7 ps
   * - other inputs
     - 0.35 ns
     - 679.4 ps
     - 0.68 ns
     - +69.8 ps (``rq_version[21]``)
     - (``res_ready`` binds)
     - +69.8 ps
   * - outputs
     - 0.35 ns
     - 633.7 ps
     - 0.64 ns
     - +29.4 ps
     - +29.4 ps
     - +29.4 ps
   * - ``scan_in``, ``func``
     - 0.4 ns
     - 591.2 ps
     - 0.60 ns
     - +150.8 ps
     - +150.8 ps
     - +150.8 ps
   * - ``scan_out``, ``func``
     - 0.4 ns
     - 553.0 ps
     - 0.56 ns
     - +133.6 ps
     - +133.6 ps
     - +133.6 ps
   * - ``scan_in``, ``shift``
     - 4.0 ns
     - 4191.2 ps
     - 4.2 ns
     - +5550.8 ps
     - +5550.8 ps
     - +5550.8 ps
   * - ``scan_out``, ``shift``
     - 4.0 ns
     - 4153.0 ps
     - 4.16 ns
     - +5533.6 ps
     - +5533.6 ps
     - +5533.6 ps

With the group budgets alone the slice fails (233 endpoints at SS, 32 at TT):

.. code-block:: text

   fail setup/func/SS: -0.18034 ns (at least 0), res_ready to u_tag_status.mask_ready[16]$_DFF_P_/D; 233 of 22460 endpoints miss
   fail setup/func/TT: -0.023773 ns (at least 0), res_ready to u_tag_status.mask_ready[16]$_DFF_P_/D; 32 of 22460 endpoints miss

With ``res_ready`` at 0.39 ns the slice passes on its present layout, and its worst setup slack
stays +21.2 ps inside the round lanes. Ports now bind at TT and FF (+99.7 ps and +142.4 ps at
``xf_valid``, against +296.4 ps and +387.1 ps today), and hold is unchanged:

.. code-block:: text

   PASS  slack        36 of 36 items passed
         pass setup/func/SS: 0.02118 ns (at least 0), g_lane[1].u_lane.state_q[30]$_DFF_P_/QN to u_keystream.slot_data_q[136]$_DFFE_PP_/D
         pass output_setup/func/SS: 0.029401 ns (at least 0), u_result.res_value[26]$_DFFE_PP_/QN to res_value[26]
         pass setup/func/TT: 0.099739 ns (at least 0), xf_valid to u_keystream.u_request_gate.u_icg/ENA
         pass setup/func/FF: 0.14244 ns (at least 0), xf_valid to u_keystream.u_request_gate.u_icg/ENA
         pass hold/func/FF: 0.009205 ns (at least 0), u_hash.g_beat[12].data_q[88]$_DFF_P_/QN to u_hash.g_beat[1].data_q[88]$_DFF_P_/SI
   PASS  sdc          20 of 20 items passed
   SIGNOFF PARTIAL mee_slice (not signed off): 8 passed

The flat check passes with the proposed budgets in both modes at both corners. To see it fail, we
gave a copy ``xf_*`` at 0.6 ns (failed on ``xf_* input setup`` only), outputs a minimum of 0.05 ns
at FF (failed on ``* output hold``, where the top gives 19.5 ps), and an ``input_pct`` line that
the script does not read (stopped at that line).

Change
------

The budgets went into the slice's sign-off configuration as proposed, with ``res_ready`` apart,
and into ``constraints/mee_slice_budgets.sdc``, which both sign-off modes of the slice read after
their own constraints. The slice's synthesis and layout keep the first budgets of its interface
constraints, so that its signed-off database rebuilds unchanged, and the trial above shows that
this database meets the new ones. The specification's budget table gives the new values and
their basis.

What is left
------------

- The shares rest on the flow's parasitics. Sign-off extracts its own, which gives the slice's
  flat worst path (``state_q[49]`` to ``slot_data_q[215]``) +22.3 ps against +14.7 ps.
- The 30 ps margin is set from the first cell's delay on the two worst ports only, and was not
  measured at every port.
- The output shares use the flat required times, which include the credit for the clock path
  that the slice and the top share (10 to 17 ps on the worst output paths).
- TT was not timed flat.
- A new layout of the slice against the new budgets was tried once: it took 48,322 cells and
  14.2% SLVT, and its fast-corner hold after routing fell to +3.7 ps (from +9.9 ps) and the top's
  to +0.9 ps, so it was not taken.

The ECO revision
----------------

Flat timing of the ECO revision's routed top in the release run (record "Release 1.0 run") found
the top over the general input budget at one port group:

.. code-block:: text

   * input setup share 697.1 ps (69.7% of the period) at u_slice0/rq_tensor[8], budget 680.0 ps; worst path through it u_request.stage3[52]$_DFF_P_/QN to u_slice0/u_request.input_tensor_q[8]$_DFF_P_/D, flat slack 48.3 ps
   FAIL: slice port budgets, top over the budget in * input setup of 6 port groups of signoff/mee_slice.toml in mode func, corner SS

The ECO's compares of the two request candidates load the request unit's tensor bits, which
the top also sends to every slice's ``rq_tensor``. The ECO stage keeps every base cell as it was,
so the path is not buffered again. The general input budget became 0.73 ns (697.1 ps plus
30 ps, rounded up), which holds both revisions; the slice's port path with the least slack under
the old budget had +69.8 ps, so it keeps about +20 ps under the new one. The slice's release run
(record "Release 1.0 run") held the slice to it and passed, with +19.8 ps at SS on those inputs.
