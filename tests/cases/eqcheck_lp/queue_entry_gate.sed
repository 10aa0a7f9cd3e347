# Each queue entry's gate opens on the other entry's push, so a word lands in the wrong entry.
s/^      \.enable      (push \&\& push_pointer_q == 1'(entry)),$/      .enable      (push \&\& push_pointer_q != 1'(entry)),/
