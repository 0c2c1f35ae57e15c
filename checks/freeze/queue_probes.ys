# ==========================================================================
# queue_probes.ys   Ties queue miter probes to flattened nets
# ==========================================================================
cd miter_queue
connect -set f_claims        u_frozen.claims
connect -set n_claims        u_new.claims
connect -set f_read_pointer  u_frozen.read_pointer
connect -set n_read_pointer  u_new.read_pointer
connect -set f_write_pointer u_frozen.write_pointer
connect -set n_write_pointer u_new.write_pointer
connect -set f_body_count    u_frozen.body_count
connect -set n_body_count    u_new.body_count
connect -set f_body_data     u_frozen.body_data
connect -set n_body_data     u_new.body_data
cd ..
