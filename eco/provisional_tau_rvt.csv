# Provisional RVT figures used to choose the swap lists of releases 1.4 and 2.1, before the
# characterization table was complete: master 21.9 ps from the SS data-edge sweep of DFFHQNx1 RVT
# (50.5 ps of excess a decade of offset), T0 1.7 ps from the same sweep, slave 20.0 ps from a
# balance-point run of the same cell. Every threshold and cell carries the RVT figures here,
# since only the released cells were judged with it.
cell,corner,event,tau_ps,t0_ps,points,fit_from_ps,fit_to_ps,nominal_ps,calibration_pct
DFFHQNx1_ASAP7_75t_R,SS,master,21.9,1.7,10,0,0,0,0
DFFHQNx1_ASAP7_75t_R,SS,slave,20.0,,10,0,0,0,0
DFFHQNx1_ASAP7_75t_R,TT,master,21.9,1.7,10,0,0,0,0
DFFHQNx1_ASAP7_75t_R,TT,slave,20.0,,10,0,0,0,0
DFFHQNx1_ASAP7_75t_L,SS,master,21.9,1.7,10,0,0,0,0
DFFHQNx1_ASAP7_75t_L,SS,slave,20.0,,10,0,0,0,0
DFFHQNx1_ASAP7_75t_L,TT,master,21.9,1.7,10,0,0,0,0
DFFHQNx1_ASAP7_75t_L,TT,slave,20.0,,10,0,0,0,0
DFFHQNx1_ASAP7_75t_SL,SS,master,21.9,1.7,10,0,0,0,0
DFFHQNx1_ASAP7_75t_SL,SS,slave,20.0,,10,0,0,0,0
DFFHQNx1_ASAP7_75t_SL,TT,master,21.9,1.7,10,0,0,0,0
DFFHQNx1_ASAP7_75t_SL,TT,slave,20.0,,10,0,0,0,0
SDFHx1_ASAP7_75t_R,SS,master,21.9,1.7,10,0,0,0,0
SDFHx1_ASAP7_75t_R,SS,slave,20.0,,10,0,0,0,0
SDFHx1_ASAP7_75t_R,TT,master,21.9,1.7,10,0,0,0,0
SDFHx1_ASAP7_75t_R,TT,slave,20.0,,10,0,0,0,0
SDFHx1_ASAP7_75t_L,SS,master,21.9,1.7,10,0,0,0,0
SDFHx1_ASAP7_75t_L,SS,slave,20.0,,10,0,0,0,0
SDFHx1_ASAP7_75t_L,TT,master,21.9,1.7,10,0,0,0,0
SDFHx1_ASAP7_75t_L,TT,slave,20.0,,10,0,0,0,0
SDFHx1_ASAP7_75t_SL,SS,master,21.9,1.7,10,0,0,0,0
SDFHx1_ASAP7_75t_SL,SS,slave,20.0,,10,0,0,0,0
SDFHx1_ASAP7_75t_SL,TT,master,21.9,1.7,10,0,0,0,0
SDFHx1_ASAP7_75t_SL,TT,slave,20.0,,10,0,0,0,0
DFFASRHQNx1_ASAP7_75t_R,SS,master,21.9,1.7,10,0,0,0,0
DFFASRHQNx1_ASAP7_75t_R,SS,slave,20.0,,10,0,0,0,0
DFFASRHQNx1_ASAP7_75t_R,SS,recovery,21.9,1.7,10,0,0,0,0
DFFASRHQNx1_ASAP7_75t_R,TT,master,21.9,1.7,10,0,0,0,0
DFFASRHQNx1_ASAP7_75t_R,TT,slave,20.0,,10,0,0,0,0
DFFASRHQNx1_ASAP7_75t_R,TT,recovery,21.9,1.7,10,0,0,0,0
DFFASRHQNx1_ASAP7_75t_L,SS,master,21.9,1.7,10,0,0,0,0
DFFASRHQNx1_ASAP7_75t_L,SS,slave,20.0,,10,0,0,0,0
DFFASRHQNx1_ASAP7_75t_L,SS,recovery,21.9,1.7,10,0,0,0,0
DFFASRHQNx1_ASAP7_75t_L,TT,master,21.9,1.7,10,0,0,0,0
DFFASRHQNx1_ASAP7_75t_L,TT,slave,20.0,,10,0,0,0,0
DFFASRHQNx1_ASAP7_75t_L,TT,recovery,21.9,1.7,10,0,0,0,0
DFFASRHQNx1_ASAP7_75t_SL,SS,master,21.9,1.7,10,0,0,0,0
DFFASRHQNx1_ASAP7_75t_SL,SS,slave,20.0,,10,0,0,0,0
DFFASRHQNx1_ASAP7_75t_SL,SS,recovery,21.9,1.7,10,0,0,0,0
DFFASRHQNx1_ASAP7_75t_SL,TT,master,21.9,1.7,10,0,0,0,0
DFFASRHQNx1_ASAP7_75t_SL,TT,slave,20.0,,10,0,0,0,0
DFFASRHQNx1_ASAP7_75t_SL,TT,recovery,21.9,1.7,10,0,0,0,0
