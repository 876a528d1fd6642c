#pragma once

#include <algorithm>
#include <atomic>
#include <condition_variable>
#include <functional>
#include <mutex>
#include <thread>
#include <vector>

// workers that share out the items of one call in chunks; the caller is worker 0
class Pool {
 public:
  using Task = std::function<void(int worker, size_t begin, size_t end)>;

  explicit Pool(int threads) : size_(threads < 1 ? 1 : threads) {
    for (int worker = 1; worker < size_; ++worker) threads_.emplace_back([this, worker] { serve(worker); });
  }

  ~Pool() {
    {
      std::lock_guard<std::mutex> lock(mutex_);
      stopping_ = true;
      ++generation_;
    }
    wake_.notify_all();
    for (auto& thread : threads_) thread.join();
  }

  int size() const { return size_; }

  void run(size_t count, size_t chunk, const Task& task) {
    if (!count) return;
    if (size_ == 1 || count <= chunk) {
      task(0, 0, count);
      return;
    }
    {
      std::lock_guard<std::mutex> lock(mutex_);
      task_ = &task;
      count_ = count;
      chunk_ = chunk;
      next_.store(0);
      busy_ = size_ - 1;
      ++generation_;
    }
    wake_.notify_all();
    work(0);
    std::unique_lock<std::mutex> lock(mutex_);
    done_.wait(lock, [this] { return busy_ == 0; });
    task_ = nullptr;
  }

 private:
  void work(int worker) {
    while (true) {
      size_t begin = next_.fetch_add(chunk_);
      if (begin >= count_) break;
      (*task_)(worker, begin, std::min(count_, begin + chunk_));
    }
  }

  void serve(int worker) {
    size_t seen = 0;
    while (true) {
      {
        std::unique_lock<std::mutex> lock(mutex_);
        wake_.wait(lock, [&] { return generation_ != seen; });
        seen = generation_;
        if (stopping_) return;
      }
      work(worker);
      {
        std::lock_guard<std::mutex> lock(mutex_);
        --busy_;
      }
      done_.notify_one();
    }
  }

  int size_;
  std::vector<std::thread> threads_;
  std::mutex mutex_;
  std::condition_variable wake_;
  std::condition_variable done_;
  const Task* task_ = nullptr;
  size_t count_ = 0;
  size_t chunk_ = 1;
  std::atomic<size_t> next_{0};
  int busy_ = 0;
  size_t generation_ = 0;
  bool stopping_ = false;
};
