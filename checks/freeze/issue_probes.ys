# ==========================================================================
# issue_probes.ys   Ties miter probes to flattened nets
# ==========================================================================
cd miter_issue
connect -set f_spacing_busy u_frozen.spacing_busy
connect -set n_spacing_busy u_new.spacing_busy
connect -set f_read_fresh u_frozen.read_fresh
connect -set n_read_fresh u_new.read_fresh
connect -set f_read_lookup u_frozen.read_lookup
connect -set n_read_lookup u_new.read_lookup
connect -set f_result_valid u_frozen.result_valid
connect -set n_result_valid u_new.result_valid
connect -set f_result_commit u_frozen.result_commit
connect -set n_result_commit u_new.result_commit
connect -set f_result_miss u_frozen.result_miss
connect -set n_result_miss u_new.result_miss
connect -set f_result_held u_frozen.result_held
connect -set n_result_held u_new.result_held
connect -set f_result_new u_frozen.result_new
connect -set n_result_new u_new.result_new
connect -set f_result_fill u_frozen.result_fill
connect -set n_result_fill u_new.result_fill
connect -set f_result_follower u_frozen.result_follower
connect -set n_result_follower u_new.result_follower
connect -set f_result_entry u_frozen.result_entry
connect -set n_result_entry u_new.result_entry
connect -set f_result_operation u_frozen.result_operation
connect -set n_result_operation u_new.result_operation
connect -set f_replay_request u_frozen.replay_request
connect -set n_replay_request u_new.replay_request
connect -set f_decrement_request u_frozen.decrement_request
connect -set n_decrement_request u_new.decrement_request
connect -set f_lane_request u_frozen.lane_request
connect -set n_lane_request u_new.lane_request
connect -set f_replay_grant u_frozen.replay_grant
connect -set n_replay_grant u_new.replay_grant
connect -set f_decrement_grant u_frozen.decrement_grant
connect -set n_decrement_grant u_new.decrement_grant
connect -set f_lane_grant u_frozen.lane_grant
connect -set n_lane_grant u_new.lane_grant
connect -set f_issue_fill u_frozen.issue_fill
connect -set n_issue_fill u_new.issue_fill
connect -set f_issue_follower u_frozen.issue_follower
connect -set n_issue_follower u_new.issue_follower
connect -set f_replay_entry u_frozen.replay_entry
connect -set n_replay_entry u_new.replay_entry
connect -set f_list_entry u_frozen.list_entry
connect -set n_list_entry u_new.list_entry
connect -set f_issue_operation u_frozen.issue_operation
connect -set n_issue_operation u_new.issue_operation
connect -set f_state u_frozen.u_miss_table.state
connect -set n_state u_new.u_miss_table.state
connect -set f_follower_valid u_frozen.u_miss_table.follower_valid
connect -set n_follower_valid u_new.u_miss_table.follower_valid
connect -set f_follower_issued u_frozen.u_miss_table.follower_issued
connect -set n_follower_issued u_new.u_miss_table.follower_issued
connect -set f_primary u_frozen.u_miss_table.primary
connect -set n_primary u_new.u_miss_table.primary
connect -set f_follower u_frozen.u_miss_table.follower
connect -set n_follower u_new.u_miss_table.follower
connect -set f_decrement_turn u_frozen.u_arbiter.decrement_turn
connect -set n_decrement_turn u_new.u_arbiter.decrement_turn
connect -set f_lane_pointer u_frozen.u_arbiter.lane_pointer
connect -set n_lane_pointer u_new.u_arbiter.lane_pointer
connect -set f_locator_free u_frozen.u_issue.locator_free
connect -set n_locator_free u_new.u_issue.locator_free
connect -set f_entry_free u_frozen.u_issue.entry_free
connect -set n_entry_free u_new.u_issue.entry_free
connect -set f_free_count u_frozen.u_miss_table.free_count
connect -set f_allocate u_frozen.u_miss_table.allocate
cd ..
