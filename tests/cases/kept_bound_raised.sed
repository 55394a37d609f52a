s/^# bound 1\.05$/# bound 1.5/
