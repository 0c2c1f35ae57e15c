# ==========================================================================
# lookup_share.ys   New copy reads the frozen copy's macros
# ==========================================================================
cd miter_lookup
connect -set u_new.u_pipeline.u_memories.g_bucket[0].u_bucket.u_macro.rd_out u_frozen.u_pipeline.u_memories.g_bucket[0].u_bucket.u_macro.rd_out
connect -set u_new.u_pipeline.u_memories.g_bucket[1].u_bucket.u_macro.rd_out u_frozen.u_pipeline.u_memories.g_bucket[1].u_bucket.u_macro.rd_out
connect -set u_new.u_pipeline.u_memories.g_bucket[2].u_bucket.u_macro.rd_out u_frozen.u_pipeline.u_memories.g_bucket[2].u_bucket.u_macro.rd_out
connect -set u_new.u_pipeline.u_memories.g_bucket[3].u_bucket.u_macro.rd_out u_frozen.u_pipeline.u_memories.g_bucket[3].u_bucket.u_macro.rd_out
connect -set u_new.u_pipeline.u_memories.g_bloom[0].u_bloom.u_macro.rd_out u_frozen.u_pipeline.u_memories.g_bloom[0].u_bloom.u_macro.rd_out
connect -set u_new.u_pipeline.u_memories.g_bloom[1].u_bloom.u_macro.rd_out u_frozen.u_pipeline.u_memories.g_bloom[1].u_bloom.u_macro.rd_out
connect -set u_new.u_pipeline.u_memories.g_bloom[2].u_bloom.u_macro.rd_out u_frozen.u_pipeline.u_memories.g_bloom[2].u_bloom.u_macro.rd_out
connect -set u_new.u_pipeline.u_memories.g_bloom[3].u_bloom.u_macro.rd_out u_frozen.u_pipeline.u_memories.g_bloom[3].u_bloom.u_macro.rd_out
cd ..
