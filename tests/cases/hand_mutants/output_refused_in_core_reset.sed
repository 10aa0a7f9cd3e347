s/(enable_q || !core_idle_synchronized)/(enable_q || !core_idle_synchronized || core_reset)/
