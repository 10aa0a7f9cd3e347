s/assign events_clear = read_enable \&\& read_clear \&\& /assign events_clear = read_enable \&\& /
