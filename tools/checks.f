--threads 4
--build-threads 4
