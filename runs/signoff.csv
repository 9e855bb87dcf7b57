name,figure,value
sched_tile,excepted_endpoints,0
sched_tile,exceptions,2
sched_tile,hold_slack_ns,0.006399
sched_tile,period_ns,1.176
sched_tile,setup_slack_ns,0.042463
sched_tile,timed_endpoints,23367
