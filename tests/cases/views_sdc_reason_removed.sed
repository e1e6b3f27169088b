/^# Hold is meaningless between asynchronous clocks$/d
