# gates with several inputs on one net are timed input by input, as OpenSTA does at sign-off
set_joint_inputs 0
