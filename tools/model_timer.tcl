# Model writer timing

# Time every input of a gate alone, as the libraries were characterized and as sign-off and the
# integrator's timer do. By default the router times two inputs on one net as switching together,
# which read the hold arc of up_data[83] 11 ps below OpenSTA's (runs/timer-1.rst).
set_joint_inputs 0
