# Registers of release 1.0 whose next state the frame statistics change
u_regs.read_data*        answer of the handshake, picked by the accessed word
u_regs.response_ready*   statistics reads wait for the handshake
u_regs.response_error*   statistics writes end at once with an error
u_regs.status_waiting*   statistics reads start the handshake
u_regs.status_clear*     statistics reads clear nothing
u_regs.status_data*      held pair and frame number beside the STATUS bits
