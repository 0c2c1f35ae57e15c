# ==========================================================================
# lookup_share_pipeline.ys   New copy uses the frozen copy's pipeline
# ==========================================================================
cd miter_lookup
connect -set u_new.spacing_busy u_frozen.spacing_busy
connect -set u_new.read_fresh u_frozen.read_fresh
connect -set u_new.read_lookup u_frozen.read_lookup
connect -set u_new.result_valid u_frozen.result_valid
connect -set u_new.result_commit u_frozen.result_commit
connect -set u_new.result_miss u_frozen.result_miss
connect -set u_new.result_held u_frozen.result_held
connect -set u_new.result_new u_frozen.result_new
connect -set u_new.result_fill u_frozen.result_fill
connect -set u_new.result_follower u_frozen.result_follower
connect -set u_new.result_entry u_frozen.result_entry
connect -set u_new.result_operation u_frozen.result_operation
connect -set u_new.locator_take u_frozen.locator_take
connect -set u_new.verdict_push u_frozen.verdict_push
connect -set u_new.verdict_push_data u_frozen.verdict_push_data
connect -set u_new.verdict_cancel u_frozen.verdict_cancel
connect -set u_new.request_push u_frozen.request_push
connect -set u_new.request_push_data u_frozen.request_push_data
connect -set u_new.request_cancel u_frozen.request_cancel
cd ..
