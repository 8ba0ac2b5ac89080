# Release 1.5 benches, output comparison, faults and activity check
