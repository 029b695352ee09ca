Runs
====

Each row is one run of the flow or of the sign-off command that decided
something. The commit is the one whose RTL and scripts the run used. Slack
figures are at the slow corner unless the row says otherwise. Placement
figures are taken with ideal clocks and placement parasitics, so they are
estimates of the routed result.

.. csv-table::
   :file: runs.csv
   :header-rows: 1

Records
-------

.. toctree::
   :maxdepth: 1

   r01_trial_synthesis
   r02_first_placement
   r03_four_states
   r04_scan_floorplan
   r05_route_experiment
   r06_first_full_pass
   r07_eco_patches
   r08_floorplan
   r09_closing_run
   r10_eco_trunk_nets
   r11_clean_closing_run
   r12_eco_rc_corners
   r13_eco_extracted_wires
   r14_eco_delay_swap_and_tap
   r15_eco_retimed_data_pins
   r16_eco_final_hold_round
   r17_eco_slow_pin_buffers
   r18_clean_closing_run
   r19_release_rebuild
   r20_eco1_clip_status
   r21_eco1_layout_and_signoff
   r23_eco1_detector_siting
   r24_clean_signoff_stopped
   r25_eco1_per_gate_siting
   r26_clean_signoff_two_configs
   r27_eco1_revision
   r28_eco1_third_attempt
   r29_reset_mend_new_layout
