s/(enable_q || !core_idle_synchronized)/(!core_idle_synchronized)/
