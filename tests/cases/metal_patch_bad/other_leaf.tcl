# A spare flop on another clock leaf than its anchor's must stop the patch.
use_spare_register spare12_d016_sdfh_0 FLAG {u_counters.count_q[34]$_DFFE_PP_} [list D low QN flag_n]
