# Inputs of one gate that carry one signal are timed one by one, as the
# sign-off timer times them. laypnr's default, which times them as switching
# together, put ahb_hrdata[7] 4.5 ps late at one OA331x1 stage alone.
set_joint_inputs 0
