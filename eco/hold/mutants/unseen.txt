# Mutants that no pin can show, with the reason (name: reason)
hold_at_update_enable: the two rules differ only for updates written after the next record has started, and those come from the last few words of a record (the pipeline holds at most five). From word 513 on, every tap of every lane multiplies a template sample of zero (t[n] = 0 for n of 1,024 and more), so each such update is (e * 0 + R) >> mu = 0 and leaves the weight as it was. For any input both rules give the same weights at every word, and so the same bins. The model shows it in test_hold_at_write_gives_the_same_pins_with_1024_sample_templates and test_boundary_updates_are_zero_with_1024_sample_templates.
