# A bank neither holds its queue nor reports its clear, so events are counted into words that the clear is still writing.
s/assign ready         = !clear_active \&\& !bist_hold;/assign ready         = !bist_hold;/
s/assign clearing = clear_active || clear_one;/assign clearing = clear_one;/
