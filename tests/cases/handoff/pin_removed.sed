/^  PIN vi_event\[0\]$/,/^  END vi_event\[0\]$/d
