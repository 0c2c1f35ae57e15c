# ==========================================================================
# lookup_probes.ys   Ties lookup miter probes to flattened nets
# ==========================================================================
cd miter_lookup
connect -set f_issue_operation u_frozen.issue_operation
connect -set n_issue_operation u_new.issue_operation
connect -set f_free_count      u_frozen.u_miss_table.free_count
connect -set f_allocate        u_frozen.u_miss_table.allocate
connect -set n_entry_released  u_new.u_miss_table.entry_released
connect -set n_entry_allocated u_new.u_miss_table.entry_allocated
connect -set f_lane_grant      u_frozen.lane_grant
connect -set f_replay_grant    u_frozen.replay_grant
connect -set f_decrement_grant u_frozen.decrement_grant

connect -set f_issue_fill u_frozen.issue_fill
connect -set f_issue_follower u_frozen.issue_follower
connect -set f_replay_entry u_frozen.replay_entry
connect -set f_list_entry u_frozen.list_entry
connect -set n_issue_fill u_new.issue_fill
connect -set n_issue_follower u_new.issue_follower
connect -set n_replay_entry u_new.replay_entry
connect -set n_list_entry u_new.list_entry

# Memory inputs
connect -set f_ce_0   u_frozen.u_pipeline.u_memories.g_bucket[0].u_bucket.macro_ce
connect -set f_we_0   u_frozen.u_pipeline.u_memories.g_bucket[0].u_bucket.macro_we
connect -set f_addr_0 u_frozen.u_pipeline.u_memories.g_bucket[0].u_bucket.addr
connect -set f_wd_0   u_frozen.u_pipeline.u_memories.g_bucket[0].u_bucket.wdata
connect -set f_ce_1   u_frozen.u_pipeline.u_memories.g_bucket[1].u_bucket.macro_ce
connect -set f_we_1   u_frozen.u_pipeline.u_memories.g_bucket[1].u_bucket.macro_we
connect -set f_addr_1 u_frozen.u_pipeline.u_memories.g_bucket[1].u_bucket.addr
connect -set f_wd_1   u_frozen.u_pipeline.u_memories.g_bucket[1].u_bucket.wdata
connect -set f_ce_2   u_frozen.u_pipeline.u_memories.g_bucket[2].u_bucket.macro_ce
connect -set f_we_2   u_frozen.u_pipeline.u_memories.g_bucket[2].u_bucket.macro_we
connect -set f_addr_2 u_frozen.u_pipeline.u_memories.g_bucket[2].u_bucket.addr
connect -set f_wd_2   u_frozen.u_pipeline.u_memories.g_bucket[2].u_bucket.wdata
connect -set f_ce_3   u_frozen.u_pipeline.u_memories.g_bucket[3].u_bucket.macro_ce
connect -set f_we_3   u_frozen.u_pipeline.u_memories.g_bucket[3].u_bucket.macro_we
connect -set f_addr_3 u_frozen.u_pipeline.u_memories.g_bucket[3].u_bucket.addr
connect -set f_wd_3   u_frozen.u_pipeline.u_memories.g_bucket[3].u_bucket.wdata
connect -set f_ce_4   u_frozen.u_pipeline.u_memories.g_bloom[0].u_bloom.macro_ce
connect -set f_we_4   u_frozen.u_pipeline.u_memories.g_bloom[0].u_bloom.macro_we
connect -set f_addr_4 u_frozen.u_pipeline.u_memories.g_bloom[0].u_bloom.addr
connect -set f_wd_4   u_frozen.u_pipeline.u_memories.g_bloom[0].u_bloom.wdata
connect -set f_ce_5   u_frozen.u_pipeline.u_memories.g_bloom[1].u_bloom.macro_ce
connect -set f_we_5   u_frozen.u_pipeline.u_memories.g_bloom[1].u_bloom.macro_we
connect -set f_addr_5 u_frozen.u_pipeline.u_memories.g_bloom[1].u_bloom.addr
connect -set f_wd_5   u_frozen.u_pipeline.u_memories.g_bloom[1].u_bloom.wdata
connect -set f_ce_6   u_frozen.u_pipeline.u_memories.g_bloom[2].u_bloom.macro_ce
connect -set f_we_6   u_frozen.u_pipeline.u_memories.g_bloom[2].u_bloom.macro_we
connect -set f_addr_6 u_frozen.u_pipeline.u_memories.g_bloom[2].u_bloom.addr
connect -set f_wd_6   u_frozen.u_pipeline.u_memories.g_bloom[2].u_bloom.wdata
connect -set f_ce_7   u_frozen.u_pipeline.u_memories.g_bloom[3].u_bloom.macro_ce
connect -set f_we_7   u_frozen.u_pipeline.u_memories.g_bloom[3].u_bloom.macro_we
connect -set f_addr_7 u_frozen.u_pipeline.u_memories.g_bloom[3].u_bloom.addr
connect -set f_wd_7   u_frozen.u_pipeline.u_memories.g_bloom[3].u_bloom.wdata
connect -set n_ce_0   u_new.u_pipeline.u_memories.g_bucket[0].u_bucket.macro_ce
connect -set n_we_0   u_new.u_pipeline.u_memories.g_bucket[0].u_bucket.macro_we
connect -set n_addr_0 u_new.u_pipeline.u_memories.g_bucket[0].u_bucket.addr
connect -set n_wd_0   u_new.u_pipeline.u_memories.g_bucket[0].u_bucket.wdata
connect -set n_ce_1   u_new.u_pipeline.u_memories.g_bucket[1].u_bucket.macro_ce
connect -set n_we_1   u_new.u_pipeline.u_memories.g_bucket[1].u_bucket.macro_we
connect -set n_addr_1 u_new.u_pipeline.u_memories.g_bucket[1].u_bucket.addr
connect -set n_wd_1   u_new.u_pipeline.u_memories.g_bucket[1].u_bucket.wdata
connect -set n_ce_2   u_new.u_pipeline.u_memories.g_bucket[2].u_bucket.macro_ce
connect -set n_we_2   u_new.u_pipeline.u_memories.g_bucket[2].u_bucket.macro_we
connect -set n_addr_2 u_new.u_pipeline.u_memories.g_bucket[2].u_bucket.addr
connect -set n_wd_2   u_new.u_pipeline.u_memories.g_bucket[2].u_bucket.wdata
connect -set n_ce_3   u_new.u_pipeline.u_memories.g_bucket[3].u_bucket.macro_ce
connect -set n_we_3   u_new.u_pipeline.u_memories.g_bucket[3].u_bucket.macro_we
connect -set n_addr_3 u_new.u_pipeline.u_memories.g_bucket[3].u_bucket.addr
connect -set n_wd_3   u_new.u_pipeline.u_memories.g_bucket[3].u_bucket.wdata
connect -set n_ce_4   u_new.u_pipeline.u_memories.g_bloom[0].u_bloom.macro_ce
connect -set n_we_4   u_new.u_pipeline.u_memories.g_bloom[0].u_bloom.macro_we
connect -set n_addr_4 u_new.u_pipeline.u_memories.g_bloom[0].u_bloom.addr
connect -set n_wd_4   u_new.u_pipeline.u_memories.g_bloom[0].u_bloom.wdata
connect -set n_ce_5   u_new.u_pipeline.u_memories.g_bloom[1].u_bloom.macro_ce
connect -set n_we_5   u_new.u_pipeline.u_memories.g_bloom[1].u_bloom.macro_we
connect -set n_addr_5 u_new.u_pipeline.u_memories.g_bloom[1].u_bloom.addr
connect -set n_wd_5   u_new.u_pipeline.u_memories.g_bloom[1].u_bloom.wdata
connect -set n_ce_6   u_new.u_pipeline.u_memories.g_bloom[2].u_bloom.macro_ce
connect -set n_we_6   u_new.u_pipeline.u_memories.g_bloom[2].u_bloom.macro_we
connect -set n_addr_6 u_new.u_pipeline.u_memories.g_bloom[2].u_bloom.addr
connect -set n_wd_6   u_new.u_pipeline.u_memories.g_bloom[2].u_bloom.wdata
connect -set n_ce_7   u_new.u_pipeline.u_memories.g_bloom[3].u_bloom.macro_ce
connect -set n_we_7   u_new.u_pipeline.u_memories.g_bloom[3].u_bloom.macro_we
connect -set n_addr_7 u_new.u_pipeline.u_memories.g_bloom[3].u_bloom.addr
connect -set n_wd_7   u_new.u_pipeline.u_memories.g_bloom[3].u_bloom.wdata
cd ..
